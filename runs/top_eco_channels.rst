top_eco_channels: the ECO round's cells kept out of the channels
===============================================================

``release_1`` stopped in the top's first ECO round on DRT-1231, and neither
the retry of commit 1c96023 nor a full reroute from the guides cleared its 76
markers (``release_1.rst``). This record traces the markers to the round's
placement and tests the fix on the same database.

Every replay below ran the round's script at six threads on ``release_1``'s
routed top (``5_route.odb`` and ``5_route.spef``, unchanged since that run),
with ``release_1``'s tile views, in a scratch copy of the flow.

Cause
-----

The markers of the earlier replay were matched with the cells under them,
and each cell with its place in the routed database. The window cluster
around (48, 115) lies in the west channel, the 2.16 um between the west
band's fence (x = 47.088 um) and the first tile column (x = 49.25 um). The
round's slew repair had put 33 BUFx6f wire buffers on the broadcast nets
(``bc_addr``, ``bc_pix``), and the legalizer stacked them in a column in that
channel, the only free sites nearby. The broadcast buses leave the band
through the same channel, so the new cells sat on those wires. The scan input
that DRT-1231 names, ``u_window/bc_addr[13]$_DFF_P_/SI``, belongs to a
register 1.3 um inside the band, whose neighbours in its row did not change. The east
cluster around (420, 100) lies at the west edge of the east band, where the
round upsized four ``u_reg_core`` registers (SDFHx1 to SDFHx2) and placed hold
buffers among the chain's and the output stage's wires.

Fix
---

Commit 7ac7789 changes the round's legalization in two ways. A new or resized
cell that stands outside every fence but within 3 um of one
(``eco(fence_reach)``) joins that fence and is moved inside it, so the round
no longer fills the channels beside the bands. Every new or resized cell of
the top also keeps one free site on each side while it is legalized
(``eco(padding)``). The tile keeps its round unchanged. A round that ends with
any marker now fails the stage, prints the first 40 and saves its database
as ``5_eco.failed.odb`` under a name that no later stage reads.

Result
------

.. list-table::
   :header-rows: 1

   * - Round's placement
     - cells joined from the channels
     - router passes (violations)
     - markers at the end
     - stage
   * - as in ``release_1``
     - none
     - 2,069, 77, then DRT-1231
     - 76 after the retry
     - stopped
   * - one free site each side
     - none
     - 2,266, 129, DRT-1231, then 2,396 to 117 over 64 passes
     - 117
     - failed, markers named
   * - one free site each side, channels kept free
     - 33
     - 2,616, 117, 82, 0
     - 0
     - passed

The padded round without the channel rule shows the new check at work. It
failed with ``eco: the router left 117 markers`` and listed them, 47 in the 20
um square at (420, 100) and 15 at (40, 100). With the channels kept free the
round routed its 590 nets in 14 minutes without DRT-1231, and its report
reads::

    router markers  0
    nets rerouted   590
    worst slack     37.9 ps (setup, slow corner)
    worst hold      1.1 ps (fast corner)
    slew misses     1, worst slack -0.9 ps

The hold figure is taken with the tile's early delays derated to 0.87, as the
round repairs. The second round, finish and sign-off were not run on this
database. A round with the channel rule alone, without padding, was not run,
so the padding's share of the cure is not known.

On the release build
--------------------

In ``release_3`` (commit 9c836b7) and its repeat, both of the top's rounds
ran with the fix. The first moved 35 cells out of the channels, legalized
297 new or resized cells and routed 552 nets to 0 markers in four passes
(2,396, 132, 95, 0). The second moved 2 cells and routed 97 nets to 0
markers. Neither met DRT-1231.
