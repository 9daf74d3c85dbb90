top_cts_mirror: the top's clock tree stage with mirroring in its own session
===========================================================================

The top's clock tree stage does not repeat exactly. From byte-identical
placed databases it mirrored 6,943 to 6,946 cells in the runs so far (6,945
in ``closure_1``, 6,946 in ``closure_2``, 6,945 in ``release_1``), so each
clean build routes a slightly different top. A fresh session on the saved
database repeated, which pointed at ``optimize_mirroring`` running in the
session in which the tree and the repair have just created cells.

This trial ran the stage in a scratch copy of the flow, on the placed
database of ``closure_2``, at six threads as the flow does. The stage's
script stopped after the last legalization and saved an unmirrored database.
A second session read that database, ran ``optimize_mirroring`` and
``check_placement`` and saved the result. Nothing else changed.

Result
------

Three runs, one after another:

.. list-table::
   :header-rows: 1

   * - Run
     - unmirrored database, MD5
     - mirrored database, MD5
     - cells mirrored
   * - 1
     - 6cb2b973...
     - a92a7dd7...
     - 6,945
   * - 2
     - 6cb2b973...
     - a92a7dd7...
     - 6,945
   * - 3
     - 6cb2b973...
     - a92a7dd7...
     - 6,945

Both databases repeat byte for byte, so the tree and the repair repeat, and
the drift lies in mirroring within the same session. With mirroring in a
session of its own, the top's clock tree stage repeats.

Not done
--------

The change splits the top's clock tree stage, so every later stage of the
top would be rebuilt and signed off again. Release 1.0 was built without it
(``release_1``), and the flow keeps the single stage. The trial routed
nothing and ran no sign-off.

Later
-----

Commit 9fee70a adopted the split for the placement and clock tree stages,
and two clean builds of both levels then matched byte for byte
(``repeat_1.rst``).
