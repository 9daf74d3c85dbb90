# Dungun-AIC

Dungun-AIC is the aerial-image convolver of a reticle inspection processor's
reference-image path. It forms the partially coherent image of a rendered mask
swath as a sum of twelve coherent systems: for every output position it
correlates the 8 x 8 mask window with twelve complex eigenkernels, squares the
magnitude of each field, weights it and sums the twelve terms. It is built as
an ASAP7 hard macro at 1.06 GHz from twelve hardened tiles (`aic_tile`, one
kernel each) and a top (`aic_top`) with eight line buffers, two kernel banks,
the window register file, the sequencer and a register port.

**Status: not signed off.** Both levels are synthesized and placed at the
core clock with scan flip-flops and clock gates in. The tile is also routed,
with hold met by a scripted ECO and its GDS streamed (run `tile_route_1`), but
the sign-off command has not yet judged it. The top's clock tree, routing and
GDS and the whole sign-off run at both levels are the next stage.

![Placed top level](doc/images/aic_top_placed.png)

The picture shows the placed top: the two rows of six tiles around the spine,
the line buffers in the west strip, the kernel banks in the east strip, and
the top's logic in its two fenced bands, coloured by unit.

## Targets and results

Figures come from the runs named in `runs/runs.csv`. The flow figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of setup
uncertainty, before the clock trees (ideal clocks).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, tile | 943 ps, placed slack within 5% (-47 ps) | +22.1 ps, TNS 0 | `tile_place_5`, 97dd61f |
| Core clock, top | 943 ps, placed slack within 5% (-47 ps) | +29.5 ps, TNS 0 | `top_place_3`, 814d9b2 |
| Throughput | 16 cycles a pixel | 16.0 | bench `test=workload`, `runs/function.rst` |
| Tile size | about 27,000 placed cells | 22,551 at LANES = 4 | `tile_place_5`, 97dd61f |
| Top size | about 16,000 placed cells | 12,670 | `top_place_3`, 814d9b2 |
| Tile utilization | 58% at start | 58.4% at floorplan, 58.0% placed | `tile_place_5`, 97dd61f |
| Top utilization | 52% of the logic regions at start | 52.1% at floorplan, 57.1% placed | `top_place_3`, 814d9b2 |
| Die | one rectangle of about 2:1 | 438.3 x 229.0 um (1.91:1) | `top_place_3`, 814d9b2 |
| Tile channels | at most 12 um | 9.97 to 10.04 um, spine 10.04 um | `top_place_3`, 814d9b2 |
| Scan | every flip-flop, chains of about 2,000 at most | 27 chains, longest 1,254 | `top_place_3`, 814d9b2 |
| SLVT share | at most 25% of cells | tile 1 cell, top 0.8% | `tile_place_5`, `top_place_3` |
| Coefficient register file | area share reported | 34.2% of the tile's cell area | `tile_place_5`, 97dd61f |
| Bench | bit-exact, every run passes | 9 of 9 runs at both levels | `runs/function.rst`, fab5841 |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | `runs/function.rst` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | `runs/function.rst`, fab5841 |
| Clock insertion and skew | 600 ps, 100 ps over every flip-flop | tile alone 164.5 ps, 57.1 ps at SS; flat figure not measured | `tile_route_1`, 5ddb3f6 |
| Static IR drop | 2.5% top, 0.5% tile | top estimate 45% VDD, 96% VSS, cause open | `doc/floorplan.rst` |
| Hold | met at FF | tile +6.2 ps after the ECO; top not built yet | `tile_route_1`, 5ddb3f6 |
| DRC, LVS, sign-off | SIGNOFF PASS | not run yet | |

## Test command

```
bash .ci/run
```

It runs the model's self-test, the tile's unit bench, the sign-off command's
lock, design, bench and mutant checks at both levels, the tile's flow through
placement with its constraint, supply and floorplan checks, the top's
synthesis, and the sign-off command's early constraint check on both levels.
It ends with a line `N passed, N failed`.

## Building

```
make synth LEVEL=aic_tile       # Yosys, build/aic_tile/synth.v
make place LEVEL=aic_tile       # floorplan, power grid, placement
make views LEVEL=aic_tile       # LEF abstract and Liberty for the top
make place LEVEL=aic_top
```

Every stage saves a database under `build/LEVEL/` and is rerun only when the
content of its inputs changes. `build/` may be a link to a cache folder.

## Tools

- `signoff` (the project's sign-off command; only `SIGNOFF PASS` counts as
  signed off)
- Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout
- the ASAP7 kit and its platform files as installed under `$FLOW_HOME`
- Python 3 and GNU make

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, resets, clocks and scan
- `doc/interface.rst`: ports, register map, handshakes, resets, tile contract
- `doc/floorplan.rst`: die, strips, tile array, pins, power grid
- `doc/verification.rst`: bench runs, coverage, mutants
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something

## Closed and open

Closed: the specification and interface, the bit-exact model, the RTL of both
levels with LANES = 4, the independent testbench with nine runs and its
latency rule, the constraints of both levels in both modes, and placement of
both levels within the placed-slack target with scan and clock gates in.

Open, with their reasons in `signoff/pending`:

- the clock trees, routing, GDS and hand-off views of both levels, and the
  whole sign-off run at both levels;
- the top's static IR drop, whose estimate on the placed top is far over the
  limit with a cause not yet found;
- five surviving mutants, listed with the reason each escapes the bench in
  `doc/verification.rst` (four cannot change any output);
- the worst top path, a round trip across the die from the register core
  through the sequencer to the output stage, has only 29.5 ps of slack before
  the clock tree and is the first candidate for an RTL change.
