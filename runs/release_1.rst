release_1: make signoff RELEASE=1 of commit b7538fb, stopped in the top's ECO
==============================================================================

``make signoff RELEASE=1`` in a fresh clone of commit b7538fb with an empty
``build/`` folder, started at 12:59 and ended at 14:41 with exit status 2.
The commit differs from ``closure_2``'s in the views step, which now
corrects the clock tree paths of a level with hardened blocks inside, and in
``make view-error`` joining the top's own scripts. The sign-off command ran
with its release bars.

Result
------

The tile was built, signed off and passed its own scripts:

::

    SIGNOFF PASS aic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its GDS, LEF, three Liberty views, netlist and database are byte for byte
those of ``closure_2``, and the SPEF differs in its date line only. The views
step corrected no figure of the tile, as expected for a level without
hardened blocks. Under the release bars the ``record`` check ran and passed
(15 of 15 figures within 2% of the table of sign-off figures).

The top stopped in its first ECO round:

::

    [ERROR DRT-1231] Pin u_window/bc_addr\[13\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 154 DRT-1231
    aic_top/eco: FAILED after 17.4 min (exit 1), see build/aic_top/logs/5_eco.log
    signoff: failed: aic_top.handoff

The round had sized two slew drivers, repaired hold and taken the wires off
590 nets. The detailed router finished its first pass with 77 markers and
raised the error early in the second, on the scan input of a window
register that the round had not touched. The top's clock tree stage does not
repeat exactly (6,945 cells mirrored here, 6,946 in ``closure_2``), so the
routed top already differed from that of ``closure_2``: detailed routing
reached 0 markers after seven passes, as before, with setup at +55.3 ps and
hold at -19.5 ps on 72 ends at FF, against -17.4 ps on 77 ends.

The run therefore wrote no routed top, no top views or hand-off, and ran
neither the top's sign-off nor its own scripts.

Fix
---

The sign-off command's notes on closing (``signoff help closing``) describe
this stop, on nets that an ECO did not touch, and the cure of taking those
nets' wires off too. The ECO round now captures the router's messages, takes
the wires off every net of each cell that DRT-1231 names, and routes again,
up to three times (commit 1c96023). Any other error still stops the stage.
The next release run is ``release_2``.

Replay of the ECO round
-----------------------

The round was replayed twice at six threads on ``release_1``'s routed
database, in a scratch copy of the flow, and stopped on the same pin at the
same point each time, so the error repeats.

.. list-table::
   :header-rows: 1

   * - After DRT-1231
     - wires taken off
     - router markers at the end
     - hold at FF
   * - the wires of the named cell's nets (commit 1c96023)
     - 5 nets
     - 76
     - -2.6 ps on one end
   * - every routed net's wires, the guides kept
     - 16,402 nets
     - 76
     - not read

Both replays finished the detailed router's 64 passes with 76 markers
(shorts and spacing on M2 and M3 for the most part) that no pass reduced. 31
of them lie in the 20 um square from (420, 100) to (440, 120), beside the
register core and the output stage, and 16 in the square from (40, 100), in
the window, where the failing pin stands. Since routing every
net again from its guide leaves the same markers, their cause lies in the
round's placement of its 146 hold buffers and the legalization around them
(222 cells moved, 13.2 um at most, one fence cell moved back inside its
fence), not in the wires. The cause was not traced further. The change of
commit 1c96023 therefore turns the stop into a routed database with
markers, which the sign-off's routing and DRC checks would fail, and does not
cure this case.
