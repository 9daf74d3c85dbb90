Function checks of the first full RTL
=====================================

The sign-off command's function group was run on the top with the nine bench
runs, after the scan ports went to 27 chains. The tile is tested where it
stands, so its own configuration runs the same bench over its twelve copies.

Commands::

    signoff run signoff/aic_top.toml --only lock,design,bench -j 4
    signoff run signoff/aic_tile.toml --only lock,design,bench -j 4
    signoff run signoff/aic_top.toml --only mutants,coverage -j 4

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - aic_top
     - aic_tile
   * - lock
     - pass
     - pass
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 13 of 13, 64 s with the build
     - 12 of 12, 52 s
   * - bench_cycles_per_pixel
     - 16
     - 16
   * - coverage (lines, branches)
     - 100%, 99.5%, 104 s
     - not run
   * - mutants (all, control)
     - 27 of 30, 16 of 20, 731 s
     - not run

Lines from the report::

    PASS  coverage     3 of 3 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 731 s
            note: survivor 30 (all): rtl/aic_tile_power.sv:63: g_tile[0].u_tile.u_power.high_square_im[1] stuck at 0
            note: survivor 93 (control): rtl/aic_sequencer.sv:137: u_sequencer.fill_needs_word stuck at 1

The coverage and mutant figures were taken on the 14-chain RTL, one commit
before the chain change, which touched only the scan wiring of the top.
The seven survivors and the reason that each escapes the bench are listed in
the verification guide, section Surviving mutants. Three of them only add wait
cycles while the pixel input is starved, which the bench does not time.

The first tile-level bench run failed to build, because the bench around the
tile instantiates the top's SRAMs, and the tile configuration had no macro
entries for them. Adding the two ``[[macro]]`` entries fixed it.

Latency rule
------------

Three survivors only added waits while the pixel input was starved. The
interface description now bounds the latency of each value from the beat that
completes the next window's pixels and from the start's ``reg_ack``, and the
bench checks the bound on eight swaths. The bounds (64 and 820 cycles) were
set from the design's measured figures (49 to 63 and 817 to 818 cycles) over
48 trickle runs.

.. list-table::
   :header-rows: 1

   * - Mutants
     - All modules
     - Control
     - Survivors
   * - before
     - 27 of 30
     - 16 of 20
     - 11, 16, 30, 93, 96, 103, 105
   * - after, 740 s
     - 27 of 30
     - 18 of 20
     - 11, 16, 30, 93, 105

Survivor 93 gave cycle-identical value timing in all 57 runs tried and is
listed as equivalent in the verification guide.
