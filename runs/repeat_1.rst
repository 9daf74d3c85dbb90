repeat_1: mirroring in its own session, and two clean builds compared
====================================================================

The top's clock tree stage mirrored 6,943 to 6,946 cells from byte-identical
placed databases, so clean builds of the same commit routed different tops
(``top_cts_mirror.rst``). This record gives the cause, the change, and the
comparison of two clean builds of the changed flow.

Cause
-----

``optimize_mirroring`` collects the nets in a hash table keyed by their
addresses in memory, sorts them by half-perimeter with an unstable sort, and
mirrors the candidates greedily in that order. Nets of equal length are
therefore visited in an order that follows their addresses. When the
database is read from a file, the nets are allocated one table page after
another by one thread, and only the base address moves from run to run,
which leaves the order unchanged. The nets that the tree builder and the
resizer create in the same session are allocated while several threads
allocate too, so their pages fall at other relative places, and the set of
mirrored cells changed. The heap probe below supports this reading.

Change
------

Commit 9fee70a ends the placement and clock tree stages after their last
legalization (``3_2_place_legal.odb``, ``4_1_cts_legal.odb``). A new stage
for each (``flow/place_mirror.tcl``, ``flow/cts_mirror.tcl``) reads that
database, mirrors, checks and reports in a session that creates no cells.
The clock tree stage's detailed placement sets each cell's orientation from
its row, so in these runs a changed placement mirroring left the clock tree
stage's databases as they were.

Stage runs
----------

The new stages ran twice side by side (``devA``, ``devB``) from the global
placement of ``release_2`` at both levels, with the flow's thread counts.

.. list-table::
   :header-rows: 1

   * - Database
     - both runs
     - cells mirrored
     - against ``release_2``
   * - ``aic_tile/3_2_place_legal.odb``
     - same
     -
     -
   * - ``aic_tile/3_place.odb``
     - same
     - 6,988
     - differs, same count
   * - ``aic_tile/4_1_cts_legal.odb``
     - same
     -
     -
   * - ``aic_tile/4_cts.odb``
     - same
     - 7,814
     - byte for byte the same
   * - ``aic_top/3_2_place_legal.odb``
     - same
     -
     -
   * - ``aic_top/3_place.odb``
     - same
     - 5,607
     - differs (5,606)
   * - ``aic_top/4_1_cts_legal.odb``
     - same
     -
     - equal to the unmirrored database of ``top_cts_mirror``
   * - ``aic_top/4_cts.odb``
     - same
     - 6,945
     - differs (6,946)

The tile's clock tree database, and so its whole layout, is that of release
1.0. The top's is new.

Heap probe
----------

To see whether the mirroring session depends on the heap, the top's stages
ran again with glibc's allocator changed (``GLIBC_TUNABLES`` with
``glibc.malloc.mmap_threshold=4096`` and ``glibc.malloc.arena_max=1``), so
that every table page is mapped on its own at an address that address-space
randomization moves.

.. list-table::
   :header-rows: 1

   * - Run
     - ``4_1_cts_legal.odb``
     - ``4_cts.odb``, MD5
   * - default allocator, ``devA`` and ``devB``
     - 6cb2b973...
     - 85b7f7dc...
   * - changed allocator, first run
     - 6cb2b973...
     - ba82d8b2...
   * - changed allocator, second run
     - 6cb2b973...
     - 51cbf354...
   * - changed allocator, randomization off (``setarch -R``), two runs
     - 6cb2b973...
     - 51cbf354..., both

The placer, the legalizer, the tree builder and the resizer gave the same
databases under the changed allocator, and so did the placement stage's
legalized database. Only mirroring moved. The flow runs with the allocator's
defaults, under which the mirroring session repeats. A user who sets such
allocator options can get another top. Running the mirroring sessions with
randomization off made even the changed allocator repeat in two runs, but
this is not part of the flow. The routing and ECO stages were not probed
this way.

Two clean builds
----------------

Commit 9c836b7, which holds the change above and the ECO and hand-off
changes of commits 7ac7789 and 9c836b7, was cloned twice into empty build
folders at 21:27. ``release_3`` ran ``make signoff RELEASE=1``, and the
second clone (``repeat_3``) ran ``make handoff`` for the tile and then the
top, side by side at the flow's thread counts. The second build took 2 h 11
min.

Every stage output of both levels was then compared byte for byte, SPEF and
Liberty date lines aside (58 files):

.. list-table::
   :header-rows: 1

   * - Files
     - ``aic_tile``
     - ``aic_top``
   * - ``synth.v``, and the databases of floorplan, power grid, global
       placement, ``place_legal``, placement, ``cts_legal`` and clock tree
     - same
     - same
   * - routing and ECO databases and SPEF (``5_route``, ``5_eco``, and the
       top's ``5_eco2``)
     - same
     - same
   * - ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
     - same
     - same
   * - abstract and the Liberty views at SS, TT and FF
     - same
     - same
   * - the six plain SDC files of the hand-off
     - same
     - same
   * - ``MANIFEST`` of the hand-off
     - differs in the SPEF's checksum only
     - differs in the SPEF's checksum only

The manifests differ only because each SPEF carries the time it was written
and the manifest hashes the whole file. Both clock tree stages of the top
mirrored 6,945 cells.

The tile of both builds is byte for byte the tile of release 1.0
(``release_2``) from the clock tree stage on, its GDS, netlist and views
included. The top is a new layout: its first ECO round moved 35 cells out of
the channels and routed 552 nets to 0 markers, and the second moved 2 and
routed 97 nets to 0 markers.

Not checked
-----------

Two builds show that the flow repeats on this machine with its default
allocator and thread counts, not on another machine or software version.
