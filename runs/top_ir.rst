Top IR drop: the estimate's currents and the M8 and M9 mesh
===========================================================

The first static IR-drop estimate of the placed top read a drop of 45% on VDD
and 96% on VSS, both in the west strip. Most of it came from the way the
estimate was set up, not from the grid. Once that was corrected, the grid
still left too little margin on VSS over the west strip and too much drop
over the tiles at the high tile power, and the M8 and M9 mesh was made
denser.

Method
------

Every figure below comes from ``analyze_power_grid`` on the placed database
of the current floorplan, with the bump feed points that
``scripts/power_sources.tcl`` writes for the grid under test, each point a
1.6 um square pin on M9. The supply is 0.7 V, and the layers carry the
sign-off sheet resistances.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - fakeram_256x64, fakeram_256x128
     - 3 mW and 5 mW each
   * - aic_tile
     - 2.02 mW (sign-off power of the routed tile on the workload) or
       36.5 mW (its report_power at the typical corner, input activity 0.2)
   * - top cells
     - 7.5 mW for each 1,000 um2 of cell area (16.5 mW), taps at zero
   * - M1, M2, M3, M4, M5, M6
     - 1.268, 0.832, 0.654, 0.487, 0.463 and 0.380 ohm a square
   * - M7, M8, M9
     - 0.401 ohm a square
   * - V1 to V3, V4 and V5, V6 and V7, V8
     - 17.2, 11.8, 8.2 and 6.3 ohm a cut

Cause
-----

The grid was complete. Both nets passed ``check_power_grid``, PSM found every
shape connected, and every layer from M4 to M9 stood over the SRAMs with vias
between each pair. Over line buffer 3, for example, each net had 440 M4 to M5,
64 M5 to M6, 16 M6 to M7, 8 M7 to M8 and 12 M8 to M9 via arrays.

The currents were wrong. The solver's own netlist (``write_pg_spice``) showed
sinks that summed to 3.46 A on VSS, against the 0.70 A that the assigned
489 mW draws, and 0.197 A for each SRAM instead of 4.3 mA::

    * Sink for g_line_buffer\[3\].u_sram.u_ram/VSS
    I12684 ITermNode_M1_10520_22944 0 DC 1.972e-01
    * Sink for g_tile\[6\].u_tile/VSS
    I12671 ITermNode_M1_74928_55892 0 DC 5.214e-02

``analyze_power_grid`` adds the power that OpenSTA finds for an instance to
the power given with ``psm::set_inst_power``, but its report prints only the
latter (``Total power : 4.89e-01 W``). The estimate's session had read the
Liberty files without constraints or activity, so OpenSTA charged each SRAM
about 135 mW and the top's cells 0.6 W between them. The ten SRAMs drew 2.0 A,
1.6 A of it through the west strip. The estimate is now run in a session that
reads no Liberty file, and its sinks then sum to the assigned 0.70 A.

With the right currents, the original grid read 2.39% on VSS in the west band
at 2.02 mW a tile, and over 4% on both nets at 36.5 mW. Its weak part was the
mesh. Over line buffer 3 at 36.5 mW a tile, the drop on M9 was within 1.1 mV
of the drop at the SRAM's pins, so the current was lost in spreading from the
bumps through M8 and M9. VSS had 55 feed points against 112 for VDD. With M8
at 10.8 um and M9 at 10.8 um over the array, 15 of the 32 VSS pads covered a
single crossing of VSS straps, and no VSS bump stands over the west strip at
all.

Fix
---

M8 and M9 carry only power, so both now run at 5.4 um over the whole core
(1.6 um straps, 1.1 um apart), which costs no signal track. Every 16 um pad
covers two or three straps of its net each way, which gives 324 feed points
for VDD and 276 for VSS. M8 alone at 5.4 um, with M9 left at 10.8 um over the
array, read 0.77% and 1.55% at 2.02 mW a tile but 3.46% and 3.07% at
36.5 mW, so M9 is dense over the array as well.

The M8 pairs are placed so that the tile rows' edges fall between two straps.
At a 5.4 um pitch with the old offset, straps across those edges got M7 to M8
vias from 6 to 19 nm high (PDN-0195 and slivers), and the script now derives
the offset from the bottom row's top edge. The grid's layers and vias change
as follows.

.. list-table::
   :header-rows: 1

   * - Both nets
     - Before
     - After
   * - M2 to M6 shapes
     - unchanged
     - unchanged
   * - M7 area
     - 16,854 um2
     - 16,935 um2 (strap ends reach the nearer M8 straps in the spine)
   * - M8 area, M9 area
     - 28,906 um2, 32,351 um2
     - 56,534 um2, 57,872 um2
   * - M7 to M8 via arrays
     - 2,961
     - 5,780
   * - M8 to M9 via arrays
     - 1,890 (0.114 um cut pitch)
     - 6,601 (0.114 um cut pitch)

The flow's pdn stage passes ``check_supplies`` with the new grid and gives
the same shapes as the variant that was estimated. The ``[power]`` table in
``signoff/aic_top.toml`` must be written again from it.

Results
-------

Worst static drop, in percent of 0.7 V, with the place of the worst instance
(x and y in um).

.. list-table::
   :header-rows: 1

   * - Case
     - Net
     - Original grid
     - New grid
   * - first estimate, Liberty read, 36.5 mW a tile
     - VDD
     - 45.04%, west band
     -
   * -
     - VSS
     - 96.28%, west band
     -
   * - 2.02 mW a tile
     - VDD
     - 1.06%, west band (11.1, 98.0)
     - 0.76%, west band (11.1, 98.0)
   * -
     - VSS
     - 2.39%, west band (11.1, 97.7)
     - 1.31%, west band (11.4, 135.5)
   * - 36.5 mW a tile
     - VDD
     - 4.64%, tile 8 (199.7, 55.9)
     - 2.67%, tile 8 (199.7, 55.9)
   * -
     - VSS
     - 4.23%, tile 0 (387.2, 173.1)
     - 2.34%, tile 3 (200.4, 173.1)
   * - 2.02 mW a tile, SRAMs at 6 mW and 10 mW
     - VDD
     - 1.84%, line buffer 0
     - 1.36%, line buffer 0
   * -
     - VSS
     - 3.79%, line buffer 3
     - 1.94%, line buffer 3

The last case covers sign-off's SRAM power, which adds the 3 mW and 5 mW to
each SRAM's own Liberty power (about 3 mW for an SRAM clocked every cycle).

At 36.5 mW a tile the new grid is still 0.17 points over the limit on VDD, at
the centre of tile 8. The solver's netlist puts 18.7 mV at the tile's pin
node, 11.9 mV on M6 and 8.8 mV on M9 there, so over a third of it lies
between the midpoints of the tile's M5 straps, where the solver feeds the
tile, and the M6 straps above them. The tile grid's M7 at 2.7 um instead of
5.4 um gives 2.40% on VDD and 1.96% on VSS in that case, but it takes twice
the M7 tracks over the tiles, where the tiles' scan nets cross. That step is
not taken, because the workload case has 1.2 points of margin.

Not checked
-----------

- The sign-off ``ir`` check, which needs the routed top and the workload's
  activity. The figures above are estimates with assumed powers.
- DRC of the new mesh: M8 straps 1.1 um apart and the M8 and M9 density over
  the array, neither seen by the deck on this design yet.
- Whether the sign-off solver matches ``analyze_power_grid`` beyond the sheet
  resistances and feed points, and current density in the mesh.
- Clock tree and hold buffers, which the placed database does not yet hold.
- The tile's own 0.5%, which comes on top of these figures.
