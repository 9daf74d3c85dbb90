Top ECO with the tile's outputs timed early
===========================================

``closure_1`` failed flat timing by 4.2 ps of hold at the chain end, where
the tile's views gave +2.8 ps (the run record of ``closure_1``, section The
chain end's hold). Commit 3ab3d33 derates the tile's early cell delays from
0.95 to 0.87 while the ECO rounds repair. This run tried it on the routed top
of ``top_route_5`` (same routing database), from the first ECO round on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF), tile outputs derated
     - Nets routed again
   * - first ECO round
     - +31.1 ps
     - -7.0 ps, 27 ends, the worst five at the chain end
     - 586
   * - second ECO round
     - +31.1 ps
     - +4.0 ps
     - 105

After finish, timed flat with both levels' netlists and SPEFs::

    flat-timing: PASS  flat timing at the slow corner, func slow  setup WNS 14.0 ps TNS 0.0 ps  hold WNS 21.1 ps TNS 0.0 ps, shift slow  setup WNS 5548.8 ps TNS 0.0 ps  hold WNS 26.3 ps TNS 0.0 ps
    flat-timing: PASS  flat timing at the fast corner, func fast  setup WNS 220.3 ps TNS 0.0 ps  hold WNS 4.0 ps TNS 0.0 ps, shift fast  setup WNS 5758.9 ps TNS 0.0 ps  hold WNS 5.0 ps TNS 0.0 ps
    PASS  register file and chain report, worst read setup 295.3 ps, hop setup 229.6 ps, chain end setup 629.1 ps, hop hold 16.8 ps, chain end hold 14.4 ps

The chain end's flat hold went from -4.2 ps (``closure_1``) to +14.4 ps.
The sign-off command was not run on this database; the clean run of the
same commit (``closure_2``) judges it.
