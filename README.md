# Dungun-AIC

Dungun-AIC is the aerial-image convolver of a reticle inspection processor's
reference-image path. It forms the partially coherent image of a rendered mask
swath as a sum of twelve coherent systems: for every output position it
correlates the 8 x 8 mask window with twelve complex eigenkernels, squares the
magnitude of each field, weights it and sums the twelve terms. It is built as
an ASAP7 hard macro at 1.06 GHz from twelve hardened tiles (`aic_tile`, one
kernel each) and a top (`aic_top`) with eight line buffers, two kernel banks,
the window register file, the sequencer and a register port.

**Status: release 1.0. One `make signoff RELEASE=1` from a clean checkout of commit 1c96023 (run `release_2`, `runs/release_2.rst`) gives `SIGNOFF PASS aic_tile` and `SIGNOFF PASS aic_top` under the sign-off command's release bars, and every project script passes. Release 1.0 is the commit that records this run, and it changes only documents and run records against 1c96023.**

![Routed top level](doc/images/aic_top_routed.png)

The picture shows the routed top of `release_2` with its power-only M8 and M9
mesh hidden: the two rows of six tiles around the spine with the broadcast
and clock wiring, the line buffers in the west strip, the kernel banks in the
east strip and the M7 power straps over the tiles.

## RTL freeze

The RTL is frozen at the commit that declares it in its message. Later RTL
changes need a reason from a report, a review or a failing test. The outlines
that the utilization targets give, and that join the locked limits with the
freeze, are:

| Outline | Size | Derivation |
|---|---|---|
| `aic_top` die | 438.264 x 228.960 um | tile array, SRAM strips and bands at 52% (floorplan guide, section Sizes) |
| `aic_tile` die | 52.272 x 107.190 um | 58% of the core at the floorplan (`runs/tile_floorplan.rst`) |

One RTL change followed the freeze, with its reason from the routed top's
reports: the slot-start control loop between the output stage (east band)
and the sequencer (west band) is registered in each direction (commit
278bb40). The design review checks it against the specification (section
Review of the registered credit loop), and two directed bench runs
(`test=credit`, `test=last_slot`) cover it. The tile is unchanged.

## Targets and results

Figures come from run `release_2`, one `make signoff RELEASE=1` from a clean
checkout of commit 1c96023 that built both levels from RTL and signed them
off under the release bars (`runs/release_2.rst`). Its layouts are byte for
byte those of `closure_2`, so the figures equal that run's. Timing is at the
slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold,
with 5% derates and 28 ps of setup uncertainty, on extracted wires. Figures
that rest on the fakeram macros' abstract and typical-only model are
estimates.

| Target | Specification | Measured in `release_2` | Met |
|---|---|---|---|
| Core clock, tile | 943 ps, setup met at SS | +17.7 ps | yes |
| Core clock, top | 943 ps, setup met at SS | +22.2 ps by sign-off; +15.8 ps flat, both levels | yes |
| Hold, tile and top | met at FF | tile +6.2 ps, top +4.0 ps by sign-off. Flat, both levels: +4.0 ps, chain end +12.4 ps | yes |
| Throughput | 16 cycles a pixel | 16 | yes |
| Clock insertion and skew, top | 600 ps, 100 ps over every flip-flop | flat over 29,235 flip-flops, insertion 520.7 ps and skew 63.3 ps at SS (381.8 ps and 74.7 ps at FF). Skew is the spread of each flip-flop's midpoint between early and late arrival; from earliest early to latest late arrival, derates included, it is 130.1 ps at SS and 118.8 ps at FF | yes |
| Clock inside the tile | budget of 150 ps at SS (floorplan guide) | mean arrival 136.0 ps, latest 144.9 ps without derates (the tile's slow view); skew 32.1 ps by sign-off | yes |
| Static IR drop | 2.5% top, 0.5% tile | top 2.057% (estimate), tile 0.323% | yes |
| Power on the workload | reported | top 93.43 mW (estimate) with twelve tiles at 2.023 mW each | reported |
| Die | one rectangle of about 2:1 | 438.264 x 228.960 um | yes |
| Placed cells | about 340,000 over all levels | 302,311 placed standard cells (the top's 15,523 and twelve tiles of 23,899); 267,565 by the sign-off count, buffers and ties aside | planned size (specification, section Sizes) |
| Wire length | reported | top 301,578 um, tile 102,228 um | reported |
| DRC, LVS | no marker | none outside the rules that stock blocks break, on 203 of the top's 1,012 windows and 36 of the tile's 66 (another 203 of the top's passed with `--seed 2`). The kit has no LVS deck: the command traces the metal and vias to the cells' pins at both levels, with the SRAMs as black boxes and, at the top, the tiles traced to their pins only | yes |
| Coverage | 90% of lines and branches | top 100% lines, 99.6% branches; tile 100% and 100% | yes |
| Mutants | bars of the lock | top 90% of all, 90% in control; tile 93.3% and 80% | yes |
| Utilization | 58% tile, 52% top logic regions at start | tile 60.4%, top logic regions 64.6% routed | yes |
| Tile channels | at most 12 um | 9.972 to 10.044 um | yes |
| SLVT share | at most 25% of cells | tile 1.5%, top 4.1% | yes |
| Coefficient register file | area share and read slack reported | 32.8% of the tile's cell area; read paths +295.3 ps at SS in each of the twelve tiles, timed flat; running-sum hops +230.4 ps setup and +22.7 ps hold at worst; chain end +605.7 ps setup and +12.4 ps hold | yes |
| Scan | every flip-flop, chains of about 2,000 at most | 27 chains, all shift with the right length, polarity and order | yes |
| Four-state reset | no control output unknown after reset | passed at both levels | yes |

The register file report of `release_2` (`make rf-report`):

| Tile | RF share | Read setup | Hop setup | Hop hold |
|---|---|---|---|---|
| 0 | 32.8% | +295.3 ps | +321.8 ps | +158.1 ps |
| 1 | 32.8% | +295.3 ps | +297.4 ps | +22.7 ps |
| 2 | 32.8% | +295.3 ps | +250.0 ps | +60.9 ps |
| 3 | 32.8% | +295.3 ps | +254.6 ps | +58.3 ps |
| 4 | 32.8% | +295.3 ps | +282.1 ps | +40.6 ps |
| 5 | 32.8% | +295.3 ps | +261.3 ps | +56.7 ps |
| 6 | 32.8% | +295.3 ps | +230.4 ps | +95.0 ps |
| 7 | 32.8% | +295.3 ps | +275.2 ps | +37.6 ps |
| 8 | 32.8% | +295.3 ps | +253.4 ps | +52.8 ps |
| 9 | 32.8% | +295.3 ps | +280.2 ps | +32.3 ps |
| 10 | 32.8% | +295.3 ps | +281.8 ps | +26.2 ps |
| 11 | 32.8% | +295.3 ps | +236.5 ps | +65.1 ps |
| chain end | | | +605.7 ps | +12.4 ps |

The hop into tile k starts at a register of tile k-1, and hop 0 at the top's
chain start. The worst paths of both levels are excerpted in
`runs/closure_1.rst` (tile) and `runs/closure_2.rst` (top).

## Test command

```
bash .ci/run
```

It runs the model's self-test, the tile's unit bench, the sign-off command's
lock, design, bench, coverage and mutant checks at both levels, the tile's
flow through placement with its constraint, supply and floorplan checks, the
tile's views, the top's synthesis, the sign-off command's early
constraint check on both levels, and the planted-fault tests of the register
file report and the view comparison. It ends with a line `N passed, N failed`.
CI does not route: the layouts are judged by `make signoff`.

## Building

```
make place LEVEL=aic_tile       # synthesis, floorplan, power grid, placement
make finish LEVEL=aic_tile      # clock tree, routing, ECO, GDS
make handoff LEVEL=aic_tile     # GDS, LEF, Liberty for each corner, netlist, SPEF, SDC
make finish LEVEL=aic_top       # the same for the top, after the tile's views
make signoff RECORD=1           # both levels from RTL, the sign-off command, own checks
make signoff RELEASE=1          # the same under the sign-off command's release bars
```

`make signoff` signs off the tile while the top is built, and runs the top's
own scripts beside the top's sign-off run. From an empty build folder it took 3 h 0 min
(`closure_1`), 3 h 26 min (`closure_2`) and 2 h 53 min (`release_2`) on this machine. It leaves each level's log and
summary in `build/signoff/`, and fails if any step failed. `RECORD=1` writes
the levels' figures into `runs/signoff.csv`, which the command's `record`
check compares later runs with.

Every stage saves a database under `build/LEVEL/` and is rerun only when the
content of its inputs changes, date lines of SPEF and Liberty aside (the GDS
is written without timestamps). A tile rebuilt from synthesis in an empty
folder matched the earlier build's databases, abstract and slow view byte for
byte, and its GDS differed only in the header timestamps that the stream now
leaves out (`runs/tile_rebuild_1.rst`). Every file of the tile's hand-off was
the same in `closure_1` and `closure_2`, the SPEF's date line aside.
`make handoff` also writes a `MANIFEST` with each view's writer, run and
commit. The back-end stages run on six threads
(`BACKEND_THREADS`), because the detailed router's result depends on the
count. `build/` may be a link to a cache folder.

The project's own checks run on a level's final netlist or database, and
each has a test target that must fail on a planted fault:

| Target | Check |
|---|---|
| `scan-shift` | a pattern through every scan chain, with length, polarity and order |
| `four-state` | every control output known after the resets, from all X |
| `area-report` | utilization, channel widths, SLVT share, the coefficient register file's area and read slack |
| `flat-timing` | top and tile netlists timed flat with their SPEFs, both corners and modes |
| `clock-skew` | clock insertion and skew over every flip-flop, tile flip-flops included, and the launch-to-capture skew of the top's worst 100 setup and hold paths |
| `rf-report` | for each of the twelve tiles, the coefficient register file's area share and read slack, and each running-sum hop's setup and hold, timed flat |

`make view-error`, which `make signoff` runs on the top too, is a
measurement rather than a check with a bar: it compares the top's own
Liberty views with flat timing, port by port, and the views' clock tree
paths with the flat clock arrivals (integration guide, section Timing on the
tile's views and flat). It fails when a session stops or a line doesn't
parse, and `make test-view-error` plants five such faults.

## Tools

- `signoff` (the project's sign-off command; only `SIGNOFF PASS` counts as
  signed off)
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog,
  KLayout
- the ASAP7 kit and its platform files as installed under `$FLOW_HOME`
- Python 3 and GNU make

## Documents

- `doc/specification.rst`: function, arithmetic, schedule, resets, clocks and scan
- `doc/interface.rst`: ports, register map, handshakes, resets, tile contract
- `doc/floorplan.rst`: die, strips, tile array, pins, power grid
- `doc/verification.rst`: bench runs, coverage, mutants, the project's own checks
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: the integrator's guide to pins, keep-outs, clocks, power, resets, scan and views
- `runs/`: the table of runs and a record of each run that decided something

## Closed and open

Closed:

- the specification, interface, bit-exact model and independent testbench,
  with eleven bench runs;
- RTL of both levels, frozen, and one reviewed change after the freeze
  (section RTL freeze);
- closure and release 1.0: one clean `make signoff RELEASE=1` (`release_2`)
  gives `SIGNOFF PASS` at both levels under the release bars, with every
  project script passing, as `closure_2` did without them, and
  `signoff/pending` is empty;
- the clock tree paths of the top's Liberty views. The timing model picks
  the earliest and latest sink by its whole latency, a tile's own tree
  included, but writes only the part up to the tile's pin (at FF a maximum
  of 245.0 ps against 354.1 ps flat in `closure_2`). The views step now
  replaces each such figure with the whole latency, and `release_2`'s views
  lie within 3.6 ps of the flat arrivals (`make view-error`);
- the chain end's hold in flat timing (-4.2 ps in `closure_1`, +12.4 ps in
  `closure_2`). The tile's fast view reads its rising output 8.9 ps later
  than the tile's own timing, because it carries one arc per edge from the
  slower path, so the ECO now repairs hold with the tile's early delays
  derated to 0.87 (`runs/closure_1.rst`, `runs/top_route_6.rst`);
- the top's router hot spot: the legalizer packed the east band against its
  edges after the clock tree, because a widened clock gate stuck out of its
  fence (`runs/top_route_5.rst`). Routing now reaches 0 markers after seven
  or eight passes;
- the slew misses of earlier top runs: the ECO sizes slew drivers on the
  extracted wires, and no pin misses the limit at either level;
- reproducible stages: content stamps without date lines and a GDS without
  timestamps; the tile rebuilt byte for byte in `closure_1` and `closure_2`;
- the project's scan shift, four-state, floorplan, area, clock skew, flat
  timing and register file checks, and the view comparison, each seen to
  fail on its planted faults (`runs/release_2.rst`, section Other checks);
- the hand-off target with its manifest, and the integration guide.

Open:

- the ECO round's handling of DRT-1231: `release_1` stopped when the
  detailed router found no access point on an untouched cell's pin. Replayed
  on that run's database, the round now routes on, but ends with 76 markers
  that routing every net again from its guide leaves as they are, so the
  cause lies in the round's placement and was not traced
  (`runs/release_1.rst`). `release_2` did not meet the error;
- the top's own views read its outputs up to 15.2 ps late for hold at FF
  (`scan_out`; 13.6 ps on `img_valid`), because the model writes each
  output edge's arc from its latest path, which a timer then uses for hold
  too. The integration guide gives the margin by port (`make view-error`
  on `release_2`).

Noticed:

- The top's clock tree stage does not repeat exactly: `optimize_mirroring`
  mirrored 6,943 to 6,946 cells from byte-identical placed databases (6,946
  in `closure_2` and `release_2`, 6,945 in `release_1`), so the routed top
  can differ in detail between clean builds. The tile repeats byte for
  byte, and `release_2` repeated `closure_2` byte for byte at both levels.
  With mirroring moved into a session of its own, three trial runs of the
  stage gave byte-identical databases (`runs/top_cts_mirror.rst`). Release 1.0 keeps the single stage,
  since the change would rebuild and re-sign the top.
- The next worst top paths after the `img_ready` port run from the
  sequencer's `swath_shift` copy (west band) to the output stage's rounding
  registers (east band). The copy changes only at a swath start, so a copy in
  the output stage would take it off the critical list.
- The sign-off DRC check runs the deck on 203 of the top's 1,012 windows. A
  second draw (`--seed 2`) on the same layout passed too, so 406 draws in
  all, some of them possibly the same window.
- Five surviving mutants at the top and six at the tile level are listed with
  their reasons in `doc/verification.rst`.
