Top constraints on the first top netlist
========================================

The top's constraints were read by OpenSTA on the first synthesized top
(``make synth LEVEL=aic_top``), with the twelve tiles as black boxes and the
SRAMs by their Liberty views, at the slow corner with ideal clocks. No
placement exists for the top yet.

What was seen
-------------

``check_setup -verbose`` in mode func found the two reset ports without an
input delay, and the first stage of each reset synchronizer unconstrained,
although the ``set_max_delay -from`` on each port reached it::

    Warning: There are 2 input ports missing set_input_delay.
      reg_rst_n
      rst_n
    Warning: There are 64 unconstrained endpoints.
      u_core_reset.u_sync.stage1$_DFF_P_/D
      u_port_reset.u_sync.stage1$_DFF_P_/D

Fix
---

Each reset port now has an input delay of 0 on its own clock, which the
``set_max_delay -ignore_clock_latency`` bound then replaces. After the fix the
only unconstrained endpoints in mode func are those fed by the tiles, which
have no timing view yet: the output stage's sum registers and clock-gate
enable, and the tiles' scan outputs.

.. list-table::
   :header-rows: 1

   * - Figure, mode func
     - Before
     - After
   * - inputs without a delay
     - 2
     - 0
   * - unconstrained endpoints
     - 64
     - 62, all behind the tile black boxes
   * - reset synchronizer first stages, slack to the bound
     - not timed
     - 922.1 ps (``rst_n``), 3,979.3 ps (``reg_rst_n``)

The SRAMs have only a typical view, which each corner reuses, so both top
constraint files now derate their own delays by 10% early and late, in place
of the 5% on every other cell. A bank read reaches the register port's hold
register in 391 ps, of which 239.8 ps is the derated clock-to-output.

Every crossing bound matched paths in both directions (worst 828.2 ps of slack
into ``u_reg_core.u_request_sync``). Mode shift could not be judged this way:
with ``scan_en`` held at 1, OpenSTA passes no clock edge through the ICG
cells, so the gated registers stay untimed in that mode until sign-off times
them.

``signoff run --early`` on this netlist passed lock, constrained, exceptions
and sdc once a trial configuration gave budgets for the scan ports in mode
func (0.377 ns) and for every port in mode shift (4 ns). The locked limits
give budgets for the functional ports alone.

Scan chains of the top
----------------------

The same netlist has 2,507 flip-flops on ``clk`` and 86 on ``reg_clk``. The
interface gives the top's own logic two chains (``scan_in[13:12]``), each on
one clock. The ``reg_clk`` flip-flops need a chain of their own, which leaves
one chain of 2,507 flip-flops on ``clk``, over the limit of about 2,000.
This has to be settled before the top's scan is stitched.

Not checked: the tile port budgets against the top's placed broadcast and
chain wires, which need the top's floorplan and the tile's timing views.
