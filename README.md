# Dungun-AIC

Dungun-AIC is the aerial-image convolver of a reticle inspection processor's
reference-image path. It forms the partially coherent image of a rendered mask
swath as a sum of twelve coherent systems: for every output position it
correlates the 8 x 8 mask window with twelve complex eigenkernels, squares the
magnitude of each field, weights it and sums the twelve terms. It is built as
an ASAP7 hard macro at 1.06 GHz from twelve hardened tiles (`aic_tile`, one
kernel each) and a top (`aic_top`) with eight line buffers, two kernel banks,
the window register file, the sequencer and a register port.

**Status: not signed off.** Both levels are synthesized and placed. Clock
trees, routing, GDS and the whole sign-off run are the next stage.

![Placed top level](doc/images/aic_top_placed.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 943 ps at SS, 0.63 V, 100 C | placed tile +22.1 ps worst slack | `tile_place_5`, 97dd61f |
| Throughput | 16 cycles a pixel | 16.0 (workload) | bench `test=workload`, `runs/function.rst` |
| Tile size | about 27,000 placed cells | 22,551 placed cells at LANES = 4 | `tile_place_5`, 97dd61f |
| Tile utilization | 58% at start | 58.0% | `tile_place_5`, 97dd61f |
| Bench | bit-exact, every run passes | 9 of 9 runs pass, both levels | `runs/function.rst` |
| Coverage | 90% of lines and branches | 100% lines, 99.5% branches | `runs/function.rst` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 16 of 20 | `runs/function.rst` |
| SLVT share | at most 25% of cells | tile 1 cell | `tile_place_5`, 97dd61f |
| Coefficient register file | area share reported | 34.2% of the tile's cell area | `tile_place_5`, 97dd61f |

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
levels with LANES = 4, the independent testbench with nine runs, the
constraints of both levels in both modes, and placement of the tile within the
placed-slack target.

Open items stand in `signoff/pending` with their reasons. The main ones are
the clock trees, routing, GDS and the whole sign-off run at both levels, and
the checks that only a layout can give.
