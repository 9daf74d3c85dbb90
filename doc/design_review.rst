Design review
=============

The plan was reviewed before design work began, by reviewers who had no part in
it and who worked concrete cases through it. Each row gives the failing case,
its severity, the fix that the design carries and the bench run or flow run
that covers it. Bench runs are named by their plusargs (``test=NAME``). Flow
runs are named as in the table of runs, and checks by their make targets.

Findings of the plan's review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A registered ``img_ready`` lets a value taken in one cycle be shown again
       in the next, so the comparator takes it twice.
     - serious
     - ``img_ready`` loads the output register and pops the FIFO directly. The
       pixel side is a skid buffer behind a registered ``pix_ready``.
     - bench ``test=flow`` (ready held high, toggled every cycle, random and
       held low, each value counted once)
   * - 2
     - A line buffer freed only at the end of a row stalls the first slot of
       the next row, giving 16.17 cycles a pixel at W = 16.
     - serious
     - Buffers are released word by word and reads of the receiving row follow
       its written-word count. The figure is measured from the first to the
       last value of a swath.
     - bench ``test=workload`` and ``test=widths`` (exactly 16 cycles between
       values)
   * - 3
     - Three pixels of each line-buffer word have nowhere to live, since the
       SRAM output is valid for one cycle.
     - serious
     - One 64-bit staging register per row in the window loader. Bank read
       data is registered before it crosses to ``reg_clk``.
     - bench ``test=sets`` (bit-exact random swaths with a bank read during
       streaming) and ``test=widths``
   * - 4
     - At W = 4n + 2 a plain packer puts the first pixels of a row into the
       previous row's last word.
     - serious
     - Every row starts at word 0 and a row of 4n + 2 pixels ends with a
       half-filled word.
     - bench ``test=widths`` (W = 18 and 1,022)
   * - 5
     - LANES below 4 misses the locked 16 cycles a pixel, and LANES = 3 gives no
       whole slot.
     - serious
     - LANES is 2 or 4. It is 4, chosen at first synthesis (the record Tile
       lane count).
     - sign-off goal ``bench_cycles_per_pixel`` from ``test=workload``
   * - 6
     - A core reset during a register read clears the read-data register before
       the port samples it, so ``reg_ack`` comes with 0.
     - serious
     - The read-data hold register has no reset and its gate opens only on a
       load.
     - bench ``test=core_reset`` (``rst_n`` in each ``clk`` cycle around a read,
       at its minimum length)
   * - 7
     - A register-port reset while a bank write waits behind a set load lets
       the late acknowledge of the write complete the next request.
     - serious
     - The core returns busy from capture until it has seen the request fall,
       and the port waits for busy to fall after its reset.
     - bench ``test=port_reset``
   * - 8
     - A synchronous reset never reaches registers behind a closed clock gate,
       so a gated valid bit keeps a random value through reset.
     - serious
     - Every gate whose registers have a reset has its enable ORed with the
       reset, and the minimum reset length counts those edges.
     - bench ``test=both_resets`` (resets from states reached by random
       traffic). Sign-off ``gatesim`` ran the synthesized and final netlists
       from three random starts and from all ones (run ``closure_2``, 22 of
       22 at the top, 18 of 18 in the tile), and ``make four-state`` passed
       at both levels in ``closure_2``.
   * - 9
     - The first floorplan leaves the top's logic regions at about 14% instead
       of 52%.
     - serious
     - The strips are sized from the SRAM footprints and the top's cell area
       at 52%, and the tile aspect brings the die to 2:1.
     - floorplan check in CI for the tile, and ``make area-report`` in
       ``make signoff`` for the top (64.6% in run ``closure_2``)
   * - 10
     - IR drop over the line-buffer columns exceeds the top's share.
     - serious
     - The 3% limit is split as 0.5% in the tile and 2.5% at the top, the M8
       and M9 mesh runs at 5.4 um over the core, the columns are apart, and
       each bump is modelled by feed points under its pad.
     - sign-off ``ir`` in run ``closure_2``: 0.323% in the tile and 2.057%
       at the top (an estimate, since it rests on the SRAMs' power). The
       placed top's estimates are in the run record of ``top_ir``.
   * - 11
     - The locked cell counts are twice the estimates.
     - judged, no change
     - The limit is a ceiling on the synthesized netlist. The estimate is held
       by the choice of LANES and by the size report of placed cells.
     - size report at every flow run (the table of runs)
   * - 12
     - The top clock tree estimate is optimistic.
     - minor
     - The top has its own tree, balanced against each tile's own insertion
       delay, budgeted at about 500 ps to the top's flip-flops and 150 ps in
       a tile.
     - ``make clock-skew`` on flat timing of both levels in run
       ``closure_2``: insertion 520.7 ps and skew 63.3 ps at SS, 381.8 ps
       and 74.7 ps at FF, over 29,235 flip-flops

Cases settled in the specification
----------------------------------

These cases were left open by the plan's review or found in a later reading of
the plan. Each is now a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A write of W = 512 while a swath runs at output column 600 lets the row
       end never come, and a new SHIFT changes the scale partway.
     - serious
     - An accepted start takes working copies of W, H, SHIFT and the set. Later
       writes apply to the next start.
     - bench ``test=registers`` and ``test=sets`` (writes during a running
       swath)
   * - 14
     - A set rewritten in the banks and started again with the same set number
       keeps the old kernels if the copy runs only on a change of set, and a
       core reset leaves the tiles' coefficients undefined.
     - serious
     - Every accepted start copies the selected set, and the first slot waits
       for the copy.
     - bench ``test=sets`` (same set rewritten between swaths) and
       ``test=core_reset`` (swath after a core reset)
   * - 15
     - Opening every gate in reset reloads the crossing's address, data and
       read-data registers from the idle port.
     - serious
     - Registers without reset, the crossing's among them, have gates that open
       only on a real load.
     - bench ``test=port_reset`` and ``test=core_reset``
   * - 16
     - A start held through a core reset runs with W = 0 and H = 0, which wrap.
     - serious
     - A start is accepted only when W and H were written legally since the
       core reset and no swath runs. Otherwise it is acknowledged,
       ``START_REFUSED`` is set and nothing starts.
     - bench ``test=core_reset`` (start held through the reset)
   * - 17
     - When a swath ends relative to the pipeline draining was not defined.
     - minor
     - A swath ends when its last value is taken, and ``RUNNING`` falls in the
       next cycle.
     - bench ``test=registers`` (``RUNNING`` read at the end of a swath)

Review of the registered credit loop
------------------------------------

After the RTL freeze the routed top's worst path was one cycle across the die
and back: the output stage's ``room``, the register core's ``running`` and the
set loader's ``loading`` (east band) fed the sequencer's ``go`` (west band),
and ``slot_start`` returned to the output stage's count in the same cycle.
The path took 857 ps at placement in run ``top_place_3``, about 540 ps of it
wire buffers, and sign-off read only +0.3 to +15.9 ps of setup in runs
``top_route_1`` to ``top_route_3``. The change registers each crossing.
The rows below read it against the specification for the hazards of a
delayed credit, and the change carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - 18
     - FIFO overflow or a lost value while the credit is late. The loop is
       four cycles (slot start register, count, ``room``, ``room_q``) and the
       next slot can start 16 cycles after the last at the earliest, so every
       earlier slot is counted when it is decided. None found.
     - none
     - Assertions in the output stage (``reserved`` never above the capacity,
       no slot started without room, the FIFO never over its depth) and at
       the top (a slot is decided only with room in the output stage's count)
     - bench ``test=credit`` (``img_ready`` released in each cycle of the slot
       period, FIFO full) and ``test=flow``
   * - 19
     - The last slot's flag would reach the output stage a cycle before its
       count. An earlier value taken in that cycle as the only one in flight
       would end the swath early and drop the last value.
     - serious
     - ``last_issued`` is delayed by one cycle in the output stage, and the
       end of a swath asserts an empty FIFO and pipeline
     - bench ``test=last_slot`` (the last slot held for room and started in
       the cycle that takes the only value in flight; the run fails with the
       flag undelayed) and the end-of-swath assertion in every run
   * - 20
     - ``running`` in ``go`` is redundant, since the fill and slot flags are
       set only after the swath start and cleared by the last slot and by
       reset. Kept, it would be one more die crossing and a mutant that no
       test can kill.
     - minor
     - ``running`` no longer enters the sequencer
     - bench ``test=registers`` and ``test=core_reset``
   * - 21
     - Latencies seen at the ports change. The first slot starts one cycle
       later, from the registered ``loading``, and after a pause of
       ``img_ready`` the next slot starts one cycle later. The 820-cycle bound
       from the START keeps two cycles of margin in the bench.
     - minor
     - The specification (sections Set copy and Credit loop) gives both
     - bench ``test=workload`` (bound after the START checked in every value)
   * - 22
     - A slot during the set copy, a swath start or core reset next to a
       change of ``room``, the status register and start acceptance, and scan
       of the new flip-flops. None found: the swath start clears
       ``slot_ready``, a start needs every value taken, and every new
       flip-flop is a plain register with a synchronous reset.
     - none
     - An assertion that no broadcast runs while ``loading`` is high
     - bench ``test=credit`` (START and core reset after a rise and a fall of
       ``room``), ``test=sets``, ``make scan-shift``, ``make four-state``

Review of change 1.1
--------------------

Change 1.1 adds the read-only register ``SATURATED`` (0x008) to the top by an
ECO on the signed-off layout of release 1.0.1. The changed top is signed off
under its own configuration, ``aic_top_eco1``. The plan of the change was
read against the specification and the released design. The count held in
every case traced: back-to-back swaths, reads during a swath and right after
``RUNNING`` falls, back-pressure on ``img_ready``, a refused ``START``,
writes to 0x008, each reset alone and both in mid-swath, and scan shift. The
bound of 2^26 values and the cell estimate were recomputed and hold. Each row
below gives a finding, the fix that the change takes and the check or run
that covers it, with its result on run ``change_5`` (the change on the main
build). The release run ``release_5`` built the changed top with the same
stage and sign-off figures and gave the same results for each row
(``runs/release_5.rst``). The release run ``release_7`` built it with the
stage's pin-access step, and every row's check passed there too
(``runs/release_7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - The counter's clock gate breaks the clock slew limit and the skew
       budget. An ``ICGx1`` from the wrapper, left as the ECO places it,
       drives 26 ``SDFHx1`` clock pins (12.0 fF before wiring) with about
       141 ps of slew at SS against the limit of 120 ps, and no step of the
       ECO round repairs clock nets. It also delays about 45 ps more than the
       tree's ``ICGx5`` SLVT gate with a ``BUFx12`` leaf, which can push the
       skew over every flip-flop (66.8 ps in release 1.0.1) past 100 ps.
       Hooked to a leaf net, it would sit below another gate and miss
       strobes.
     - serious
     - The gate is an ``ICGx5`` SLVT cell on the branch buffer net that feeds
       the register core's other gates, with ``BUFx12`` SLVT leaf buffers of
       at most 16 sinks and 12 fF. Its nets are marked as clock nets and
       repaired for slew.
     - sign-off electrical and clocks checks of ``aic_top_eco1``, passed on
       ``change_5``; ``make clock-skew LEVEL=aic_top_eco1``, skew 69.6 ps at
       SS and 76.8 ps at FF over every flip-flop
   * - 24
     - Moving the D pins of ``error[5]`` and ``read_hold[25:0]`` to new
       cells leaves the old driver's routed wire ending on a pin of another
       net, since only the nets of new, moved or resized cells would be
       routed again, so the router leaves shorts. The ECO round also
       unlocks and pads resized cells, which then move and fail the frozen
       placement check.
     - serious
     - Every net whose pin list changed loses its wires and is routed again.
       Every cell of the start database stays locked, resized cells
       included. A cell left without a load is removed and listed as an
       exception with its reason, and the goal on cells moved is 0.
     - the change stage's router markers (0, or the stage fails); sign-off
       frozen and routing checks of ``aic_top_eco1``, with the goal
       ``cells_moved`` = 0, all passed on ``change_5``. The goal on nets
       routed again, missed there (444 against 400), passed in
       ``release_7`` (373), once the stage placed the new cells where the
       kept wires leave their pins free (``change_14``)
   * - 25
     - The plan stated the counting cycle one cycle early. With a registered
       strobe the count changes at the end of cycle ``u + 1`` for a value
       written into the FIFO in cycle ``u``. The margin to ``RUNNING``
       falling still holds, since the earliest take is in cycle ``u + 2``.
     - minor
     - The specification states the corrected cycle (section Saturated
       count).
     - patched bench: the ``SATURATED`` read right after the ``STATUS`` read
       that first shows ``RUNNING`` low in ``test=saturated``, and the probed
       assertion that the count holds while ``RUNNING`` is low; both pass
   * - 26
     - A chain's length alone does not describe it. The scan shift
       simulation checks each chain's ordered names and takes the polarity
       from the count, and 27 new flip-flops flip the parity of the chain
       through the east band.
     - minor
     - The chain's ordered list of flip-flops is rewritten with the new ones
       at their stitched positions.
     - ``make scan-shift LEVEL=aic_top_eco1`` on the changed top, 27 of 27
       chains passed on ``change_5``
