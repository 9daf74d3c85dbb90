change_1 to change_5: the saturated-value count as an ECO on the routed top
==========================================================================

Release 1.1 adds ``SATURATED`` to the top by an ECO on release 1.0.1's final
top (``build/aic_top/6_final.odb``, byte for byte ``release_3``'s). The stage
``make LEVEL=aic_top_eco1 change`` (``flow/aic_top_eco1/change.tcl``) reads
that database and the mapped patch logic (``flow/aic_top_eco1/patch.sv``,
synthesized by ``make change-patch``), and writes ``5_change.odb``. Every run
below ran the stage at six threads on that start, with the tile views of
release 1.0.1. The runs are named here in the order they ran. The first
three also ran the sign-off command on their result as a trial, where noted.

The start, timed by the stage itself on release 1.0.1's SPEF, reads setup
+36.4 ps at SS and hold +4.0 ps at FF (the sign-off command gives +20.5 ps and
+4.0 ps on the same layout).

What the stage does
-------------------

The patch logic has 201 cells: the strobe flip-flop in the output stage, the
26 count flip-flops, the count's clock gate and 173 gates for the saturate
decision, the counter, the 0x008 decode, the read data terms and the
``ADDRESS_UNMAPPED`` term. The stage finds the nets that the patch reads by
register and pin (``kept_2``, ``upper_2``, ``guard_2`` and ``valid_2`` of the
output stage, ``request_addr``, ``start``, ``error[5]`` and the D nets of
``read_hold[25:0]`` and ``error[5]`` in the register core, the core reset's
lightest branch into each unit) and moves the D pins of ``read_hold[25:0]``
and ``error[5]`` to the patch's outputs. The clock gate becomes an ``ICGx5``
SLVT cell on ``clk_tree_branch_net_3614428``, the branch net of the register
core's other gates, with two ``BUFx12`` SLVT leaf buffers of 13 flip-flops
each. The new flip-flops are stitched one by one where they add the least
wire, which put all 27 into chain 25 (1,256 flip-flops, then 1,283), and
``scan_chains.txt`` is written again with them at their places. Every start
cell is locked, and repair may size or buffer only new cells and new nets.

Runs
----

``change_1``: the new cells were placed at the mean of the pins they connect
to and legalized with one free site each side. They crowded within about
11 um of the register core's read data flip-flops, where the band already
stood at 60 to 100% in bins of eight rows (the band as a whole is under 50%).
The detailed router went 1,292, 661, 665, 468, 342, 277, 277, 267 violations
in its first nine passes, and the run was stopped.

``change_2``: each new cell now takes the nearest bin of 2.16 um whose cells,
the new ones and their padding included, stay under 55%
(``change(spread_utilization)``). The router reached 0 in its fifth pass
(987 violations after the first, 68 after the fourth). On the extracted wires
the count's gate enable missed setup by 16.7 ps at SS: the clear came from
the D net of the START strobe, ``start_accept`` and the core reset, which
arrives 760 ps into the cycle behind the long reset buffer chain, and the
gate's enable is checked against the branch clock. 34 pins were over the
120 ps slew limit, at up to 127.6 ps, among them old cells on the core reset
branch that the patch had loaded.

``change_3``: the count clears on the registered START strobe, a cycle after
the accept (``eco/rtl.patch``; the specification, section Saturated count,
gives the reason that no value and no read falls in that cycle). The reset
branch is the lightest one into each unit, and repair no longer touches any
start net. The router reached 0, but on the extracted wires one scan path
into a new flip-flop missed hold by 5.3 ps (``u_reg_core/running`` to
``saturated_count[15]/SI``) and 24 new pins were over the slew limit, at up
to 137.0 ps on a count flip-flop's QN with six loads. Repair had judged the
new nets by wire-load models (``EST-0027``), with no wire at all. The trial
sign-off run on this layout confirmed both (hold -5.279 ps at FF; slew
0.137 ns) and found a third miss: ``equiv`` and ``rtl`` failed on
``read_hold[25:0]``. The patch ORs the count into the read data after the
bank select, which differs from the RTL only when the register core would be
waiting for a bank read with address 0x008, a state that no request reaches
but that a register-by-register proof considers. The RTL now adds the count
in the same place. ``frozen``, ``routing``, ``lvs``, ``gatesim`` and
``mutants`` passed.

``change_4``: repair estimates the new nets from their placement. One round
routed to 0 violations and met every bar on the extracted wires: setup
+36.7 ps, hold +2.9 ps, no new pin over the slew limit. The stage had written
its database after extraction, which drops the router's patches over the
whole top, and the trial sign-off run found 11,022 ``Min_Area`` markers on M2
and 1,178 ``Corner_Spacing`` markers on M3 where release 1.0.1 had had none,
and one M2 shape missing from the GDS. ``equiv``, ``rtl``, ``frozen``,
``slack``, ``electrical``, ``gatesim``, ``ir`` and ``power`` passed. The
stage now writes the database before it extracts, and fails if a new path
misses hold by 3 ps or a new pin is over the slew limit on the extracted
wires.

``change_5``: the stage as committed (commit 821a5be), run by ``make
LEVEL=aic_top_eco1 change-handoff`` in the main build, gave the same
stage figures as ``change_4``: 211 cells added (201 of the patch, 2 leaf
buffers, 3 hold buffers and 5 slew buffers; repair sized 17 of the new
flip-flops to SDFHx2), 288 nets routed again, 0 markers after six passes
(873, 350, 330, 101, 3, 0 violations), setup +36.7 ps and hold +2.9 ps. The
stage took 20 minutes.

Sign-off of ``change_5``
------------------------

``signoff run signoff/aic_top_eco1.toml -j 10`` on ``change_5`` (not under
the release bars) passed 29 checks, ``frozen``, ``equiv``, ``rtl``,
``routing``, ``lvs`` and ``drc`` among them, and failed two:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 102 s
           note: clock_tree: frozen.except allows 30 changes
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  drc          3 of 3 items passed, 1716 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 444 (at most 400)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for aic_top_eco1: run once with --record, and commit it
   SIGNOFF FAIL aic_top_eco1 (not signed off): 29 passed; failed: goals, record

The 444 nets are 211 new nets and old nets whose wires changed. A comparison
of the start's and the final DEF finds 238 old nets with new wires, all east
of x = 400 um: the 77 or so whose pins the change moved, and about 160 that
the detailed router moved while it cleared its first 873 violations. The goal
stays at the plan's 400 and is a pending row. The ``record`` check needs a
row of this configuration in ``runs/signoff.csv``, which a run with
``--record`` writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0.1 (``release_3``)
     - changed top (``change_5``)
   * - setup, SS
     - +20.5 ps
     - +20.6 ps
   * - hold, FF
     - +4.0 ps
     - +2.9 ps
   * - IR drop
     - 2.059%
     - 2.059%
   * - power on the workload
     - 93.43 mW
     - 93.43 mW
   * - port skew at FF (limit 47.15 ps)
     - 42.4 ps
     - 43.2 ps
   * - cells added, removed, resized, moved
     -
     - 211, 0, 0, 0
   * - nets with new wires
     -
     - 444

The project's own checks on the changed top (``make own-checks
LEVEL=aic_top_eco1``) passed: scan shift 27 of 27 chains, chain 25 with
1,283 flip-flops; four-state; area (SLVT 4.1% of the cells); flat timing,
setup +15.6 ps at SS and hold +2.9 ps at FF; clock skew over 29,262
flip-flops, insertion 524.8 ps and skew 69.6 ps at SS (382.2 ps and 76.8 ps
at FF); the register file report, chain end +631.4 ps setup and +10.2 ps
hold. The view comparison gives the same largest errors as release 1.0.1
(+19.4 ps setup on ``scan_in``, +15.5 ps hold on ``scan_out``), and
``make handoff-timing LEVEL=aic_top_eco1`` against this sign-off run matched
its worst setup and hold in all 12 rows within 0.001 ps.

Nets routed again: ``change_6`` to ``change_8``
-----------------------------------------------

The stage was run again by the first part of the release run of commit
27f62f9 (``release_4``, on a new machine), on a top database equal byte for
byte to a build of release 1.0.1's commit 9438b6a made beside it. It gave the
figures of ``change_5`` exactly: 211 cells, 288 nets routed again, router
passes 873, 350, 330, 101, 3, 0, setup +36.7 ps, hold +2.9 ps. A comparison
of the start's and the changed top's DEF (nets, their pins and their wires)
sorts the nets as follows:

.. list-table::
   :header-rows: 1

   * - Run
     - change to the stage
     - new nets
     - old nets, pins changed
     - old nets, wires alone changed
     - all
     - first router pass
   * - ``change_5``
     - none
     - 211
     - 77
     - 161
     - 449
     - 873
   * - ``change_6``
     - new flip-flops stitched as one run
     - 216
     - 67
     - 189
     - 472
     - 1,052
   * - ``change_7``
     - as ``change_6``, padding of 2 sites
     - 216
     - 67
     - 158
     - 441
     - 1,124
   * - ``change_8``
     - as ``change_6``, bins filled to 45%
     - failed in repair
     -
     -
     -
     -

The sign-off command counted 444 for ``change_5``, five fewer than this
comparison. The 77 old nets whose pins change are the 26 read data inputs
and the error input whose loads moved to new cells; 20 output stage nets
that the patch reads (the 16 kept bits, guard, upper, the valid strobe and
the stage's reset); 12 address nets and the error register's output; the
core reset branch, the START strobe, the clock branch and the free leaf;
three scan enable nets, nine scan nets that the new flip-flops broke, and one
that gained a hold buffer. Stitching the 27 flip-flops as one
run (``change_6_scan_run.patch``, with ``change(scan_stitch)`` set to
``run``) left one scan net and one enable net changed, 10 fewer old nets, but
added 5 buffers on the longer chain wires, and the router's first pass met
more shorts; the nets that the router moved while it cleared them went from
161 to 189 and 158 in the two runs. ``change_8`` spread the cells wider, and
repair then tried to buffer the run's last wire in front of a start
flip-flop, which is locked (RSZ-3006). None of the trials brings the count
near 400, since most of the excess is the router's own clearing, which moved
between 158 and 189 nets with the same cells; the stage stays as committed
and the goal is a pending row.

Held wires: ``change_9`` and ``change_10``
------------------------------------------

Most of the excess is the router moving other nets while it clears its
violations, so these trials held every net that the change leaves as it is
(``change_9_held_wires.patch``). The detailed router treats a net as fixed
when the first path of its wire is ``FIXED``: each of the 16,680 held nets
got a stand-in wire, one ``FIXED`` point followed by a copy of its own wire,
and its own wire was attached again after the route. A probe on the start
database showed the round trip byte for byte: the DEF written after giving
the wires back equals the start's.

- ``change_9``, all 16,680 nets held: router passes 787, 263, 262, 146, 106,
  99, 80, 79, 79, and the run was stopped in the stubborn-tile passes. The
  79 markers that stay are mostly M2 shorts where a new net reaches a pin
  under a held wire.
- ``change_10``, eight passes held, then the 43 held nets that the 79
  markers name given back and the route continued: the first pass of the
  second route read 158 violations, and the count stood at 145 for the
  next passes until the run was stopped. An earlier run of the same
  (``change_10`` without its pass limit reset) ended at 149 and left nets
  unrouted.

``change_11`` and ``change_12`` (``change_11_near_free.patch``) held only the
nets whose wires stay farther than a margin from every new cell, 8 um
(3,662 nets free, 13,018 held) and 2 um (1,855 free, 14,825 held), in one
route. Both gave ``change_5``'s router passes (873, 350, 330, 101, 3, 0),
its stage figures and the same count by the DEF comparison: 211 new nets,
77 with changed pins and 161 whose wires alone moved. Every net that the
router moves therefore runs within 2 um of a new cell, and it moves them to
reach the new cells' pins: held, they stall the route (``change_9``). The
count follows from where the new cells stand under the band's wires, so the
next trial is a placement of the new cells that weighs the wires already
over each site.

``change_13`` (``change_13_access_bins.patch``) let the new cells take only
bins with no more M2 wire than the band's median (26.2 um in a bin of
2.16 um). The cells then stood farther from their start neighbours, and
repair stopped as in ``change_8``: it tried to buffer the wire from a new
flip-flop to the scan input of a locked start flip-flop (RSZ-3006 on
``u_reg_core/state[3]``). A placement that keeps the scan run's ends near
their start neighbours, or repair that buffers such a wire at its driver, is
what that trial needs; neither was run here.

Pin access: ``change_14``
-------------------------

``change_14`` keeps the stage as it was up to repair and the second
legalization, and then moves each new cell, within 1.5 um of its legal
place, to the free place where the fewest kept nets run over its pins
(``flow/aic_top_eco1/access.tcl``). A kept net is one whose pins the change
leaves as they are. Its wires are decoded from the database: segments on M1
and M2 at their width, and vias whose lower layer is M1 or M2. A pin's cost
is the number of such nets whose shapes meet its M1 or M2 pin boxes, grown
by 0.02 um. The cells with the highest cost choose first. A free place keeps
two sites from every neighbour, lies inside the band's fence and takes its
row's orientation. The cells are then legalized again with every start cell
locked. The stage's own lines::

    change: pin access: 50870 kept M1 and M2 shapes, 140 of 211 new cells moved, kept nets over new pins 529 before, 206 after
    change: 211 cells added, no start cell moved, resized or removed
    change: 288 nets to route again
    change: routed, setup 34.6 ps, hold 4.0 ps, 0 new hold ends under 3.0 ps, 0 new pins over the slew limit

The router's passes went 768, 153, 144, 15, 0, against ``change_5``'s 873,
350, 330, 101, 3, 0. The DEF comparison with the start gives 211 new nets,
77 with changed pins and 89 whose wires alone moved, 377 in all (449 for
``change_5``). The stage was made the committed one (commit ea02c67, with
``change(access_reach)`` and ``change(access_grow)`` in the changed top's
settings). ``make LEVEL=aic_top_eco1 change-handoff`` then wrote a
``5_change.odb`` equal byte for byte to the trial's. The sign-off command on
it counted 373 nets routed again (at most 400), and ``goals`` passed all of
its bounds. Its pending row then failed as 'nothing fails under the pending
row', and the row was removed. In that first run, ``levels`` failed and the
power figure read 69.2 mW, because no run of the tile's own stood under
``build/signoff`` on this machine yet. That run's figures were not
committed. The tile was signed off first, and the changed top's figures
were then recorded with ``--record --only routing,power,slack``
(``runs/signoff.csv``).

The release run, which builds the tile, the top and the change from a clean
checkout and signs off all three, is ``release_5`` (``release_5.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - router passes to 0
     - setup, SS
     - hold, FF
     - new pins over slew
     - sign-off trial
   * - ``change_1``
     - stopped at 267 after 9
     -
     -
     -
     - not run
   * - ``change_2``
     - 5
     - -16.7 ps
     - +0.8 ps
     - 34 (127.6 ps)
     - not run
   * - ``change_3``
     - 8
     - +38.5 ps
     - -5.3 ps
     - 24 (137.0 ps)
     - ``slack``, ``electrical``, ``equiv``, ``rtl`` failed
   * - ``change_4``
     - 6
     - +36.7 ps
     - +2.9 ps
     - 0
     - ``routing``, ``lvs`` failed (patches dropped)
