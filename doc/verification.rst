Verification
============

The block is verified at its ports by one self-checking testbench,
``tb/aic_top_tb.sv``, written from the specification and the interface
description without reference to the RTL's internals. It compares every
intensity value with the bit-exact Python model, ``model/aic_model.py``, whose
results reach the bench as vector files in ``tests/cases/``. You regenerate
them with ``python3 model/gen_cases.py``. The tile is tested where it stands,
in all twelve copies, and also by a unit bench of its own in ``tests/tile/``.

Bench runs
----------

Each run is one line of ``plusargs`` in ``design.json``. The clock period comes
from the sign-off command (``+period_ns``) and the register-port clock runs at
4.0 ns with the phase that the run gives.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - a full random kernel set and a 48 x 12 swath with both streams held
       high; prints ``FIGURE cycles_per_pixel`` and fails unless every gap is
       16 cycles
   * - ``test=widths``
     - swaths of 16 x 9, 18 x 9, 1,022 x 8 and 1,024 x 8 under full flow
   * - ``test=arith``
     - field ties, output ties, extreme fields, SHIFT 0 with saturation, 32 and
       63, the largest power in every kernel, graded terms that reach every
       output bit
   * - ``test=sets``
     - set switches, random swaths with back-pressure, bank reads and writes of
       ``KERNEL_SET`` and ``SHIFT`` during a swath, a set rewritten between two
       swaths that use it, a bank write held behind the set copy
   * - ``test=flow``
     - ``img_ready`` high, toggling, random, sparse and held low; ``pix_valid``
       high, toggling, random, sparse and trickling; beats before the start
   * - ``test=registers``
     - reset values, legal and illegal writes, error bits and W1C, unmapped
       addresses, refused starts, ``STATUS`` bits, the shared staging register,
       settings written during a swath
   * - ``test=core_reset``
     - ``rst_n`` at its minimum in every ``clk`` cycle around a register read,
       during the set copy right after coefficient entry 26 of tile 0 and
       right after entry 44 of tile 10 are loaded, and mid-swath, a start held
       through the reset, and an access in the first cycle after it
   * - ``test=port_reset``
     - ``reg_rst_n`` during a bank write held behind the set copy and in each
       ``reg_clk`` cycle of a read while a swath streams
   * - ``test=both_resets``
     - both resets at their minimum lengths in each ``reg_clk`` cycle of a read,
       from states reached by random traffic, with a checked swath after each
   * - ``test=credit``
     - ``img_ready`` held low under full flow until the output FIFO is full,
       then released in each of the 16 cycles of the slot period; ``rst_n``
       around a fall and a rise of the output stage's credit; a START taken
       as soon as the previous swath ends, just after the credit rises
   * - ``test=last_slot``
     - ``img_ready`` held low with six values of a 16 x 8 swath to go, so that
       the last slot waits for room, and released 71 to 80 cycles later;
       ``STATUS`` read and a START refused while the last value waits

Every run ends with a short bit-exact swath, so the block is shown to work
again after whatever the run did. In every swath that holds ``img_ready`` high
from the START on, the bench also checks each value against the latency bound
of the interface description (section Streams). The full-flow swaths of
``test=workload``, ``test=widths`` and ``test=flow`` reach the bound's term
after the START, and the swaths 1,022 and 1,024 pixels wide its term after the
pixels. The trickling 22 x 9 swath of ``test=flow`` reaches the pixel term with
a starved input. In the sign-off command's bench check the eleven runs took
24.1 s of simulation together.

The first core reset during a set copy is asserted 16 cycles after the START's
``reg_ack``, in place of the script's random delay for that reset. The copy
then stops right after it has loaded coefficient entry 26 of tile 0, so the
tile's registered load address stays at 26 with its strobe low until the next
copy. No other reset of the runs stops a copy right after entry 26. A later
swath of the same run is reset 680 cycles after its START's ``reg_ack``. The
copy loads one entry a cycle, and entry 44 of tile 10 is its load 690, 664
loads after entry 26 of tile 0, so that copy stops right after entry 44 of
tile 10.

The credit run enters every stall one cycle after a value taken under full
flow, so it finds the slot grid at the ports. After each release exactly five
stored values, the capacity of the output FIFO and output register, must leave
back to back. The resets and STARTs are placed in cycles after the drop or
release of ``img_ready`` and spread over a few cycles, so that they still meet
the change of the credit if its latency moves by a cycle or two.

In the last-slot run a release from 74 cycles after the drop on lets the five
held values leave back to back, and the last slot starts in the cycle that
takes the fifth, the only value then in flight. An end of swath decided from
the last slot's flag instead of its count would come in that cycle, before the
last value. The bench reads ``RUNNING`` and tries a START while the last value
waits, so such an early end shows at the ports.

Defining ``AIC_PROBES`` (``-DAIC_PROBES`` in Verilator) adds checks inside the
RTL to every run. The bench then fails when the FIFO holds more than 4 values,
or more than 5 with the output register, when two slot starts are less than
16 cycles apart, in the credit run unless some core reset follows a rise
and a fall of the output stage's ``room`` by one cycle and some START a rise,
in the last-slot run unless some last slot starts in the cycle that takes
the only value in flight, and in the core-reset run unless some set copy stops
right after coefficient entry 26 of a tile and another right after entry 44
of tile 10.
The sign-off command builds the bench without them, because its bench may not
reach inside the design and a netlist has none of these names.

The probes also check the clock gates of the tile's datapath and coefficient
register file and of the window register file against the specification,
section Clock-gate enables. In every cycle the bench works out each gate's
enable from the signals that the rule names: the tile's inputs ``bc_valid``,
``bc_last``, ``ld_we``, ``ld_addr``, ``sum_in_valid`` and ``rst_n``, the
line-buffer reads, and the loader's periods, whose window positions it follows
through the swath from the working width and height. It fails on any
difference, and on a gated clock that is high a quarter period after a falling
edge of ``clk``. A gate that opens in an extra cycle mostly reloads a value
that is already held, so such an error rarely reaches the ports. At the end of
each run the bench prints how many loads of stages S5 to S10 and of window
entries matched their enables, and it fails if either count is zero.

The probes also check every tile's ``rst_n`` against the specification,
section Resets (Tile reset). From the fifth cycle of a run on, the ``rst_n``
of all twelve tiles must equal ``rst_n`` as the bench sampled it at the
rising edge of ``clk`` four cycles earlier. A change of ``rst_n`` at the time
of an edge allows either level, as long as all tiles agree. The check needs
``test_mode`` low, which every run holds. At the end of each run the bench
prints how many cycles of tile reset matched, and it fails if there are none.
The check is built from the port ``rst_n`` and the rule, not from the reset
pipeline's registers, so a pipeline held released or one that asserts the
tiles' reset a cycle early fails it (both are planted, see Clock-gate
mutants).

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants over the RTL. In
run ``closure_2`` the eleven bench runs reached 100% of the lines (595 of 595)
and 99.6% of the branches (223 of 224) at the top. The one branch missed is
the test-mode bypass of the reset synchronizer (``rtl/aic_reset_sync.sv``,
line 20), because the benches hold ``test_mode`` at 0. With the latency rule
of the interface description checked, the benches caught 27 of 30 mutants
over all modules and 18 of 20 in control logic.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports catches it
     - Probed bench
   * - ``high_square_im[1]`` stuck at 0 (tile power stage)
     - Bit 1 of a square is always 0, so the mutant is equivalent.
     - equivalent
   * - write enable of coefficient entry 44 of tile 10 stuck at 1
     - The entry then loads whenever the tile's registered load address is 44.
       The address and data registers load together and only on the tile's own
       strobe, so the entry reloads the value that it already holds.
     - caught in the core-reset run, the entry opens after the set copy stops
       right after it
   * - ``tile_reset_pipe[0]`` stuck at 1 (tiles never see reset)
     - During any legal core reset the top holds ``bc_valid`` and tile 0's
       ``sum_in_valid`` low, so the tiles' valid bits drain within 12 cycles of
       the 32-cycle minimum. Not caught by a port check.
     - caught, the tiles' ``rst_n`` stays high through the first reset
   * - clock inverted at window entry (6, 4)'s clock gate
     - The entry then loads half a cycle early from a staging register that
       is stable over the whole cycle. Not caught by a port check in a
       zero-delay simulation.
     - caught, the entry's clock is high while ``clk`` is low
   * - ``fill_needs_word`` stuck at 1 (sequencer)
     - The window loader then also checks the line-buffer word at the columns
       that need no new word, but that word is the one already checked for the
       previous column. The input's write position only advances during a
       swath, so the extra check always passes and the mutant is equivalent.
     - equivalent

The tile's own configuration draws its mutants over the tile's RTL and runs the
same bench through all twelve copies. In run ``closure_2`` it caught 28 of
30 mutants over all modules and 16 of 20 in control (93.3% and 80%) and left
these survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports catches it
     - Probed bench
   * - ``load_we`` stuck at 1
     - The registered load address and data change only on the tile's own
       strobe, so writing them again every cycle stores the value already held.
     - caught, a coefficient entry or the weight opens without a load
   * - write enable of coefficient entry 26 stuck at 1
     - The same reason: the entry reloads the load register that already holds
       its last value.
     - caught in the core-reset run, the entry opens after the set copy stops
       right after it
   * - the weight gate's address match stuck at 1
     - The same reason: the weight reloads the load register that already
       holds its last value.
     - caught, the weight opens on a coefficient load
   * - ``valid_s0`` and ``valid_s3`` stuck at 1
     - Each only keeps datapath clock gates open outside the slots. The extra
       loads end in the field registers, which S5 has sampled on a strobe of
       its own and which the next slot restarts, so only power changes.
     - caught, S1 and S4 open outside the slots
   * - the chain's reset stuck at 1 for ``valid_s2``
     - The top holds the broadcast idle during reset, so the bit drains within
       the 32-cycle minimum reset. Not caught by a port check.
     - caught in the core-reset and credit runs, S3 opens after a reset

The sign-off command still counts every one of these as a survivor, because
it builds its bench without ``AIC_PROBES``. Its mutant check, run again after
the second copy reset was added to ``test=core_reset`` (``signoff run
signoff/aic_top.toml --only mutants -j 3`` and the same for
``signoff/aic_tile.toml``), drew the same survivors and gave the same counts
as ``closure_2``, in 843 s for the top and 496 s for the tile. Its bench and
coverage checks on the same bench passed at both levels, with 595 of 595 lines
and 223 of 224 branches at the top and all 99 lines and 6 branches of the
tile.

Clock-gate mutants
------------------

``make test-gate-mutants`` plants six survivors of the mutant draws in copies
of the RTL, each with a sed script in ``tests/cases/``. Three only change a
clock gate, one holds the tiles' reset released and two hold the write enable
of one coefficient entry high. The target builds the probed bench with
Verilator on each copy and on the unmodified RTL. Each mutant must fail its
run on its own clock-gate or tile-reset assertion, and the unmodified RTL must
pass all eleven runs. With ``GATE_JOBS=3`` the target took 4 min 53 s, 285 s
of it for the seven builds, and with ``GATE_JOBS=2``, as CI runs it, 6 min
48 s.

You can set ``GATE_MUTANTS`` to run the scripts listed in
``GATE_MORE_MUTANTS`` in place of the six. With ``GATE_MUTANTS="load_we_stuck
weight_match_stuck valid_s2_reset window_entry_enable staging_stuck
tile_entry_clock tile_reset_early"`` the target plants three more survivors of
the tile's draw and four faults that no mutant draw has given, so that the
window-entry, staging, tile clock and tile reset checks are each seen to fail.
It took 3 min 30 s with ``GATE_JOBS=3``. A reset pipeline that asserts early
passes the first reset of a run, because the first four cycles of a run are
not checked, so ``tile_reset_early`` runs ``test=core_reset``. Of all
thirteen, only the window entry that loads on every write to its row also gave
a port error before its run stopped at the eighth error.

.. list-table::
   :header-rows: 1

   * - Mutant (sed script)
     - Run
     - First error of the probed bench
   * - ``valid_s0`` stuck at 1 (``gate_valid_s0_stuck.sed``)
     - ``test=workload``
     - ``tile 0 S1 operands of lane 0 open in cycle 34, expected closed``
   * - ``valid_s3`` stuck at 1 (``gate_valid_s3_stuck.sed``)
     - ``test=workload``
     - ``tile 0 S4 fields open in cycle 34, expected closed``
   * - window entry (6, 4) on the falling edge
       (``gate_window_entry_clock.sed``)
     - ``test=workload``
     - ``window entry (6, 4) clock high while clk is low in cycle 13520``
   * - ``tile_reset_pipe[0]`` stuck at 1 (``gate_tile_reset_stuck.sed``)
     - ``test=workload``
     - ``tile reset: rst_n of tiles 11 to 0 is 111111111111 in cycle 4,
       expected all low from rst_n 4 cycles earlier``
   * - write enable of coefficient entry 26 stuck at 1
       (``gate_entry_write_stuck.sed``)
     - ``test=core_reset``
     - ``tile 0 coefficient entries open 0000000004000000 in cycle 9302,
       expected 0000000000000000``
   * - write enable of coefficient entry 44 of tile 10 stuck at 1
       (``gate_entry44_write_stuck.sed``)
     - ``test=core_reset``
     - ``tile 10 coefficient entries open 0000100000000000 in cycle 17529,
       expected 0000000000000000``
   * - ``load_we`` stuck at 1 (``gate_load_we_stuck.sed``)
     - ``test=workload``
     - ``tile 0 coefficient entries open 8000000000000000 in cycle 13395``
   * - weight address match stuck at 1 (``gate_weight_match_stuck.sed``)
     - ``test=workload``
     - ``tile 0 weight open in cycle 13331, expected closed``
   * - ``valid_s2`` without reset (``gate_valid_s2_reset.sed``)
     - ``test=core_reset``
     - ``tile 0 S3 lane sums open in cycle 11635, expected closed``
   * - window entry (3, 1) loads on every write to row 3
       (``gate_window_entry_enable.sed``)
     - ``test=workload``
     - ``window entries open 00000000f2000000 in cycle 13514, expected
       00000000f0000000``
   * - staging register of row 2 always open (``gate_staging_stuck.sed``)
     - ``test=workload``
     - ``staging registers open 0000000000000004 in cycle 34, expected
       0000000000000000``
   * - tile coefficient entry 26 on the falling edge
       (``gate_tile_entry_clock.sed``)
     - ``test=workload``
     - ``tile 0 clock high while clk is low`` in cycle 13357
   * - tiles' reset asserted one cycle early (``gate_tile_reset_early.sed``)
     - ``test=core_reset``
     - ``tile reset: rst_n of tiles 11 to 0 is 000000000000 in cycle 4849,
       expected all high from rst_n 4 cycles earlier``

The tile's clock-gate rule is stated at its own ``rst_n``, so a mutant that
holds that reset released also moves the expected enables. The tile-reset
check catches it in cycle 4 of the workload run, during the first reset and
before any gate is checked.

The write enable of coefficient entry 26 stuck at 1 opens the entry whenever
the tile's registered load address is 26. The set copy loads a tile's 64
entries in consecutive cycles, so the address is 26 with the strobe low only
when the copy stops right after entry 26. The core reset during the set copy
of ``test=core_reset`` is placed there, and from the cycle after the last
load the entry opens in every cycle against a closed rule. The placement rests
on a fixed 16 cycles from the START's ``reg_ack`` to the reset. If that
latency moves, the probed run fails with ``no set copy stopped right after
coefficient entry 26`` instead of losing the check in silence.

The top's survivor of that kind, entry 44 of tile 10, is caught the same way
by the later reset during a set copy in ``test=core_reset``. If that stop
moves, the probed run fails with ``no set copy stopped right after
coefficient entry 44 of tile 10``. Both placements hold for the run's seed
and phase but not for every pair. Of 36 pairs of ``+seed`` (1 to 9) and
``+phase_ps`` (0, 1000, 2500 and 3300) the copy stopped one entry early in
four, after entry 25 of tile 0 for seeds 2 and 5 at 1,000 ps and after entry
43 of tile 10 for seeds 6 and 7 at 3,300 ps, and those runs failed on the
matching message. If you change the run's plusargs, check the two messages
first.

The twelve tiles are copies of one module, so ``gate_entry44_write_stuck.sed``
adds a parameter to the tile and to its coefficient register file that names
the stuck entry. The top's generate loop sets it to 44 in tile 10 and leaves it
out of range in the other eleven, so only tile 10 carries the mutant.

Bench of the changed top
------------------------

Release 1.1 adds ``SATURATED`` by an ECO, and its bench, model and stimuli
are patches in ``eco/`` that ``make change-sources`` applies to a copy of the
frozen files under ``build/aic_top_eco1/src/``. The patched design file names
that copy, and the sign-off configuration ``aic_top_eco1`` runs its bench. The
frozen bench, model and stimuli still test release 1.0.1 unchanged.

The patched model counts a value when its rounded result is above 65,535, so
that a value that rounds to exactly 65,535 does not count, and clears the
count on an accepted START and a core reset. The patched generator marks each
expected value that saturates (bit 16 of ``tests/cases/*.expect.hex``), so
the bench can bound every read of ``SATURATED`` by what it has seen at the
ports. A read may never fall within a swath, is at least the saturated values
taken before the request and at most those plus the five that the output
FIFO and output register can hold, is 0 after a core reset and equals the
model's count once the swath has ended.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=registers`` (``+case=registers_eco1``)
     - ``SATURATED`` resets to 0, a write to 0x008 is dropped without error,
       0x003, 0x009, 0x00A, 0x100 and 0x7FF set ``ADDRESS_UNMAPPED``,
       ``SATURATED`` read during a swath, after it and right after a START
   * - ``test=saturated``
     - swaths with no saturated value (24 values of exactly 65,535), with
       some (16, 17 and 8 of 39, with values that round to exactly 65,535 or
       tie up to 65,536) and with all (265 of 265), and a random set (10 of
       30); the read in the request right after the ``STATUS`` read that
       first shows ``RUNNING`` low, and later reads while it stays low; a
       refused START and a write to 0x008 during a saturated swath; the read
       right after each accepted START, one of them 4 cycles after a swath
       ends; unmapped neighbours of 0x008 while a count is held; a
       register-port reset alone while idle and in mid-swath, which keeps the
       count, and a core reset in mid-swath, which clears it

With ``AIC_PROBES`` the patched bench also checks in every cycle that the
count does not change while ``RUNNING`` is low. At the ports the same rule
rests on the repeated reads after ``RUNNING`` falls, which come 20 cycles or
more after the last value, so a strobe a few cycles late passes the sign-off
command's bench and fails only the probed one.

The twelve runs took 24.5 s in the sign-off command's bench check. Its
coverage check reached 606 of 606 lines and 228 of 229 branches, and its
mutant draw over the patched RTL caught 27 of 30 and 18 of 20 in control. The
one mutant drawn in the changed RTL, the strobe stuck at 1, was caught; the
survivors are the frozen design's. Count bits 9 to 25 are never set, since the
largest count of any run is 265, so a stuck-at-0 on them passes every run.

Gate-level and physical checks of the project
---------------------------------------------

The sign-off command judges both levels. The project adds the checks that it
leaves out, each run from make on a level's final netlist or database, and
each with a test target that plants a fault and requires the check to fail on
it for the expected reason. The faults of the last two rows are planted in
copies of saved session outputs, so their tests need no database.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Planted faults (test target)
   * - ``check-floorplan-final``
     - on the final database: utilization over the logic regions (fill and
       decap cells left out), no cell in a macro keep-out, only buffers,
       inverters, ties and taps outside the logic regions, macro
       orientations, each pin on its edge and the clock pin's place, pins
       and wires within the top signal and supply layers, every chain traced
       from its scan input to its scan output, chains through the tiles, and
       every flip-flop on a chain
     - tile: a pin on the wrong edge, a wire above the top signal layer, a
       cut chain; top: a pin on the wrong edge, a wire above the top signal
       layer, a fenced flip-flop in the spine, a tile's scan input unwired
       (``test-check-floorplan``)
   * - ``scan-shift``
     - shifts a random pattern through every chain in Verilator (scan_en and
       test_mode at 1) and checks each chain's length, polarity and order
       against the flow's chain list, and that every flip-flop is on a chain
     - a cut chain, a skipped flip-flop, two swapped flip-flops
       (``test-scan-shift``)
   * - ``four-state``
     - runs the netlist in Icarus from all X with the resets at their
       minimum lengths and 500 idle cycles, and requires every handshake
       output known from the cycle the specification gives
     - a control register fed from its own output (``test-four-state``)
   * - ``area-report``
     - utilization, channel widths, SLVT share of cells (at most 25%), the
       coefficient register file's share of the tile's cell area and its
       read slack at the slow corner on extracted wires
     - half the cells in SLVT, a tile moved 6 um, a fence halved, a tightened
       read path, a missing SPEF (``test-area-report``)
   * - ``flat-timing``
     - times top and tile netlists flat with their SPEFs, one session a
       corner, in both modes
     - missing tile parasitics, an unannotated net, a late tile clock
       (``test-flat-timing``)
   * - ``clock-skew``
     - clock insertion and skew over every flip-flop of both levels, tile
       flip-flops included, against 600 ps and 100 ps
     - one tile's clock delayed (``test-clock-skew``)
   * - ``rf-report``
     - for each of the twelve tiles, timed flat, the coefficient register
       file's share of the cell area and its read setup slack, and the setup
       and hold slack of each running-sum hop and of the chain end
     - a missing section, a tile without a read path, an unparsed line, a
       renamed section (``test-rf-report``)
   * - ``view-error``
     - a measurement with no bar: the port slacks of the top's own Liberty
       views against flat timing at both corners, and the views' clock tree
       paths against the flat clock arrivals
     - a session that stopped early, an unparsed slack, a line of another
       clock, a port missing on one side, a view without a clock tree path
       (``test-view-error``)

``make signoff`` builds both levels from RTL to their hand-off views, runs the
sign-off command on each and then these targets, and fails if any step
failed. The tile gets the first four, and the top all eight, with
``test-check-floorplan`` ahead of them. The changed top of release 1.1
follows the top: ``make signoff`` applies its ECO to the top's final
database, hands it off and runs its sign-off configuration ``aic_top_eco1``
and the same nine targets on it with ``LEVEL=aic_top_eco1``,
``scan-shift`` against the chain list that the ECO wrote again and
``test-check-floorplan`` with its faults planted in the changed top's final
database. Their results
are in the README, section Targets and results, with the run that made them.
