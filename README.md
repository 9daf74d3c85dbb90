# Dungun-AIC

Dungun-AIC is the aerial-image convolver of a reticle inspection processor's
reference-image path. It forms the partially coherent image of a rendered mask
swath as a sum of twelve coherent systems: for every output position it
correlates the 8 x 8 mask window with twelve complex eigenkernels, squares the
magnitude of each field, weights it and sums the twelve terms. It is built as
an ASAP7 hard macro at 1.06 GHz from twelve hardened tiles (`aic_tile`, one
kernel each) and a top (`aic_top`) with eight line buffers, two kernel banks,
the window register file, the sequencer and a register port.

**Status: release 1.1.1. One `make signoff RELEASE=1` from a clean checkout of commit 74ea443 (run `release_7`, `runs/release_7.rst`) builds the tile, release 1.0.1's top and the changed top of release 1.1.1, and gives `SIGNOFF PASS aic_tile`, `SIGNOFF PASS aic_top` and `SIGNOFF PASS aic_top_eco1` under the sign-off command's release bars. Every project script passes on all three, the floorplan check on each final database among them, and `signoff/pending` is empty. The changed top, `aic_top_eco1`, is the delivered top. The tile and the top are byte for byte a build of release 1.0.1's commit.**

![Routed top level](doc/images/aic_top_routed.png)

The picture shows the routed top of `release_3` with its power-only M8 and M9
mesh hidden: the two rows of six tiles around the spine with the broadcast
and clock wiring, the line buffers in the west strip, the kernel banks in the
east strip and the M7 power straps over the tiles. Release 1.1 changes this
layout only in the east band (pictures in section Release 1.1).

## Changes from release 1.0

Release 1.0.1 keeps the RTL, the function, the locked limits and the tile's
layout of release 1.0, and gives the top a new layout from a flow that
repeats.

- The placement and clock tree stages mirror cells in a session of their
  own, so that a clean build repeats byte for byte (commit 9fee70a).
- The ECO rounds keep their new cells out of the channels beside the bands,
  pad them at the top, and fail on any marker that the router leaves. On
  `release_1`'s routed top, where release 1.0's round had stopped, the round
  now routes to 0 markers (commit 7ac7789).
- `make handoff` writes plain SDC files for each mode and corner, which read
  without the sign-off command, and `make handoff-timing` shows that they
  give the sign-off's worst setup and hold within 1 ps (commit 9c836b7).
- Flat timing reads the sequential libraries with the clock gate's when
  condition removed, as sign-off does, so that its shift mode times the gated
  registers (commit 9c836b7).
- The specification states when each datapath and register-file clock gate
  is open and when the tiles' reset follows the core reset, and the probed
  bench checks both, which catches eight survivors of the sign-off command's
  mutant draws (commits 030af15 and ea31636).

The tile's layout, views and hand-off files are byte for byte those of
release 1.0, apart from the new plain SDC files and the manifest.

## Changes from release 1.1

Release 1.1.1 has the function, ports, abstract and tile of release 1.1.

- The change stage places the new cells where the wires that it keeps leave
  their pins free (below), so the changed top routes 373 nets again, within
  the change plan's 400, and is signed off (commit ea02c67).
- `make signoff` runs the floorplan check on the final database of every
  level, and its planted-fault test on both tops (commit 7f9b537).
- The interface description, the specification and the integration guide
  state seven interface rules that were false or missing: `reg_ack` around
  a core reset, a request in progress at a reset of either kind, `STATUS`
  after a swath, the start latency, clocks that run slower or stop while
  both resets are high, and the bank staging register (commit f33410b).

## Release 1.1

Release 1.1 adds one read-only register to the top, `SATURATED` at 0x008,
which counts the intensity values of the current or last swath that the
output stage clamped to 65,535 (specification, section Saturated count;
interface description, section Register map). Release 1.0.1 reads 0x008 as
unmapped. Ports, pins, outline, abstract, power grid, tiles and SRAMs are
those of release 1.0.1. The change is made as an ECO on release 1.0.1's
routed top, so the frozen design stays as it is:

- The files of `rtl/`, `constraints/` and `flow/` that build release 1.0.1
  are those of release 1.0.1 (`git diff 9438b6a -- rtl constraints flow`
  lists only the change's own new files), and `make` rebuilds its tile and
  top as before: in `release_5` and `release_7` both equal a build of
  9438b6a byte for byte.
- The RTL, model, bench and design file changes are patches in `eco/`, which
  `make change-sources` applies to a copy under `build/aic_top_eco1/src/`
  and which fail on any hunk that does not apply exactly. `make change-synth`
  synthesizes the patched RTL with the top's synthesis, as the reference of
  the equivalence check.
- `make LEVEL=aic_top_eco1 change` reads the top's final database and adds
  the patch logic (`flow/aic_top_eco1/patch.sv`): 211 cells in all, with a
  clock gate built as the tree stage builds every gate, placed in the east
  band's free bins, stitched into scan chain 25 and routed with every start
  cell locked (`runs/change_1.rst`). After repair each new cell moves,
  within 1.5 um, to the free place where the fewest kept nets run over its
  pins on M1 and M2 (`flow/aic_top_eco1/access.tcl`): in release 1.1 the
  detailed router moved 161 such nets to reach the pins, in release 1.1.1
  89. `make LEVEL=aic_top_eco1 change-handoff`
  finishes, streams and hands off the changed top under the design name
  `aic_top`.
- `signoff/aic_top_eco1.toml` signs off the changed top with every check of
  the top and a `[frozen]` table whose start is release 1.0.1's final top.
  Its goals bound the cells added (250), removed (0), resized (0) and moved
  (0) and the nets routed again (400), from the change plan's figures.

![East band before the change](doc/images/aic_top_eco1_east_band_before.png)
![East band after the change](doc/images/aic_top_eco1_east_band_after.png)

The pictures show the east band of the top before and after the change, the
new cells in green (`make change-images`).

In `release_7` the changed top passed all 31 checks of the sign-off command
under the release bars, `frozen`, `equiv` against the resynthesized patched
RTL, `goals`, `record` and `levels` among them, with setup +18.5 ps at SS and
hold +4.0 ps at FF. The goals give 211 cells added (at most 250), none
removed, resized or moved, and 373 nets routed again (at most 400): 288
whose pins the change sets and the router's moves near the new cells.
Release 1.1 (`release_5`) placed the same cells without the pin-access step,
routed 444 nets again and failed that goal; trials `change_6` to `change_13`
and `change_14`, which found the cause, are in `runs/change_1.rst`.

The 1.1.1 hand-off is the changed top's folder with the tile's:
`build/aic_top_eco1/handoff/` (`make LEVEL=aic_top_eco1 change-handoff`)
and `build/aic_tile/handoff/` (`make handoff LEVEL=aic_tile`), each with the
GDS, abstract, Liberty for each corner, netlist, SPEF, plain SDC for each
mode and corner, and a `MANIFEST`. The changed top's abstract equals release
1.0.1's byte for byte; its Liberty views differ in the area, the clock tree
path figures and some arcs (integration guide, section Release 1.1 and 1.1.1).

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

Figures come from run `release_7`, one `make signoff RELEASE=1` from a clean
checkout of commit 74ea443 that built the tile, release 1.0.1's top and the
changed top of release 1.1.1 from RTL and ran the sign-off command under its
release bars (`runs/release_7.rst`). The top figures are those of the
delivered top, `aic_top_eco1`; release 1.0.1's top figures from the same run
are in the run record. The tile is byte for byte the tile of release 1.0.1,
so its figures are unchanged. Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner (FF) for hold, with 5% derates and 28 ps
of setup uncertainty, on extracted wires. Figures that rest on the fakeram
macros' abstract and typical-only model are estimates.

| Target | Specification | Measured in `release_7` | Met |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` under the release bars | `SIGNOFF PASS` for the tile (28 checks), release 1.0.1's top (30) and the changed top (31); the changed top routes 373 nets again (at most 400) | yes |
| Core clock, tile | 943 ps, setup met at SS | +17.7 ps | yes |
| Core clock, top | 943 ps, setup met at SS | +18.5 ps by sign-off; +12.2 ps flat, both levels | yes |
| Hold, tile and top | met at FF | tile +6.2 ps, top +4.0 ps by sign-off. Flat, both levels: +4.0 ps, chain end +10.3 ps | yes |
| Throughput | 16 cycles a pixel | 16 | yes |
| Clock insertion and skew, top | 600 ps, 100 ps over every flip-flop | flat over 29,262 flip-flops, insertion 523.9 ps and skew 68.9 ps at SS (381.6 ps and 76.2 ps at FF). Skew is the spread of each flip-flop's midpoint between early and late arrival | yes |
| Clock inside the tile | budget of 150 ps at SS (floorplan guide) | mean arrival 136.0 ps, latest 144.9 ps without derates (the tile's slow view); skew 32.1 ps by sign-off | yes |
| Static IR drop | 2.5% top, 0.5% tile | top 2.054% (estimate), tile 0.323% | yes |
| Power on the workload | reported | top 93.43 mW (estimate) with twelve tiles at 2.023 mW each | reported |
| Die | one rectangle of about 2:1 | 438.264 x 228.960 um | yes |
| Placed cells | about 340,000 over all levels | 302,489 placed standard cells (the top's 15,701 and twelve tiles of 23,899) | planned size (specification, section Sizes) |
| Wire length | reported | top 304,130 um, tile 102,228 um | reported |
| DRC, LVS | no marker | none outside the rules that stock blocks break, on 203 of the top's 1,012 windows and 36 of the tile's 66. The kit has no LVS deck: the command traces the metal and vias to the cells' pins at both levels, with the SRAMs as black boxes and, at the top, the tiles traced to their pins only | yes |
| Coverage | 90% of lines and branches | top 100% lines, 99.6% branches; tile 100% and 100% | yes |
| Mutants | bars of the lock | top 90% of all, 90% in control; tile 93.3% and 80% | yes |
| Utilization | 58% tile, 52% top logic regions at start | tile 60.4%, top logic regions 65.6% routed | yes |
| Floorplan targets on the final databases | keep-outs, pin sides, macro orientation, routing layers, chains (`make check-floorplan-final`) | passed on all three: no cell in the top's 22 macro keep-outs; only buffers, inverters and ties (2,850) outside the top's logic regions; 191 top and 223 tile pin shapes on their edges, `clk` within 20 um of the south-west corner; 22 macros in their orientations; wires within M7 (top) and M5 (tile); every flip-flop on a traced chain. The check's utilization, with taps and without fill: tile 61.0%, top 64.7%, changed top 65.6%. Its planted faults were caught on the tile (3, in CI) and both tops (4 each) | yes |
| Tile channels | at most 12 um | 9.972 to 10.044 um | yes |
| SLVT share | at most 25% of cells | tile 1.5%, top 4.1% | yes |
| Coefficient register file | area share and read slack reported | 32.8% of the tile's cell area; read paths +295.3 ps at SS in each of the twelve tiles, timed flat; running-sum hops +238.6 ps setup and +23.4 ps hold at worst; chain end +631.3 ps setup and +10.3 ps hold | yes |
| Scan | every flip-flop, chains of about 2,000 at most | 27 chains, all shift with the right length, polarity and order; chain 25 holds 1,283 flip-flops | yes |
| Four-state reset | no control output unknown after reset | passed at both levels | yes |
| Hand-off constraints | read by any timer | plain SDC for each mode and corner; a plain OpenSTA session on the hand-off gives the sign-off's worst setup and hold within 1 ps in all 24 rows of the tile and the changed top | yes |

The register file report of `release_7` (`make rf-report LEVEL=aic_top_eco1`):

| Tile | RF share | Read setup | Hop setup | Hop hold |
|---|---|---|---|---|
| 0 | 32.8% | +295.3 ps | +321.0 ps | +157.2 ps |
| 1 | 32.8% | +295.3 ps | +293.6 ps | +26.4 ps |
| 2 | 32.8% | +295.3 ps | +255.5 ps | +54.5 ps |
| 3 | 32.8% | +295.3 ps | +244.3 ps | +66.1 ps |
| 4 | 32.8% | +295.3 ps | +285.8 ps | +37.3 ps |
| 5 | 32.8% | +295.3 ps | +262.0 ps | +55.3 ps |
| 6 | 32.8% | +295.3 ps | +239.5 ps | +102.0 ps |
| 7 | 32.8% | +295.3 ps | +273.3 ps | +38.2 ps |
| 8 | 32.8% | +295.3 ps | +249.3 ps | +55.7 ps |
| 9 | 32.8% | +295.3 ps | +289.7 ps | +23.4 ps |
| 10 | 32.8% | +295.3 ps | +275.3 ps | +31.5 ps |
| 11 | 32.8% | +295.3 ps | +238.6 ps | +60.9 ps |
| chain end | | | +631.3 ps | +10.3 ps |

The hop into tile k starts at a register of tile k-1, and hop 0 at the top's
chain start. The worst paths are excerpted in `runs/closure_1.rst` (tile,
the same layout), `runs/release_3.rst` (release 1.0.1's top) and
`runs/release_7.rst` (the changed top).

## Test command

```
bash .ci/run
```

It runs the model's self-test, the tile's unit bench, the sign-off command's
lock, design, bench, coverage and mutant checks at both levels, its lock,
design and bench checks on the changed top of release 1.1 (after
`make change-sources` has applied its patches), the tile's
flow through placement with its constraint, supply and floorplan checks, the
tile's views, the top's synthesis, the sign-off command's early
constraint check on both levels, the planted-fault tests of the register
file report and the view comparison, and the clock-gate and reset mutants on
the probed bench (`make test-gate-mutants`). It ends with a line
`N passed, N failed`. CI does not route: the layouts are judged by
`make signoff`. The changed top's coverage and mutant checks run in
`make signoff` too, because with them CI took 1,282 s, over its aim of 20
minutes, on the machine of release 1.0.1. Without them it took 1,239 s there
(13 passed, 0 failed), both beside a sign-off run of four threads. On the
machine of `release_5`, CI of the release commit d64ed59 in a fresh clone
with an empty `HOME` took 586 s (13 passed, 0 failed) beside the release
run, and CI of 5414a32, which declares release 1.1, took 699 s (13 passed, 0
failed); the changed top's coverage and mutants were not tried in CI there.
CI of 74ea443, the commit of `release_7`, took 979 s (13 passed, 0 failed)
beside that run's tile build and sign-off.

## Building

```
make place LEVEL=aic_tile       # synthesis, floorplan, power grid, placement
make finish LEVEL=aic_tile      # clock tree, routing, ECO, GDS
make handoff LEVEL=aic_tile     # GDS, LEF, Liberty and plain SDC for each corner, netlist, SPEF
make finish LEVEL=aic_top       # the same for the top, after the tile's views
make signoff RECORD=1           # tile, top and changed top from RTL, the sign-off command, own checks
make signoff RELEASE=1          # the same under the sign-off command's release bars
make LEVEL=aic_top_eco1 change-handoff   # release 1.1's change on the top's final database
make change-images              # the east band before and after the change
```

`make signoff` signs off the tile while the top is built, and runs the top's
own scripts beside the top's sign-off run. From an empty build folder it took 3 h 0 min
(`closure_1`), 3 h 26 min (`closure_2`), 2 h 53 min (`release_2`) and 2 h 48 min (`release_3`, beside a second build) on the machine of those runs, and 2 h 8 min with the changed top on the faster machine of `release_5`, where `release_7` took 3 h 3 min with CI beside its first part. It leaves each level's log and
summary in `build/signoff/`, and fails if any step failed. `RECORD=1` writes
the levels' figures into `runs/signoff.csv`, which the command's `record`
check compares later runs with.

Every stage saves a database under `build/LEVEL/` and is rerun only when the
content of its inputs changes, date lines of SPEF and Liberty aside (the GDS
is written without timestamps). The placement and clock tree stages each end
after their last legalization, and a stage of its own reads that database and
mirrors the cells, because `optimize_mirroring` in the session that created
cells gave a different top from run to run. Two clean builds of commit
9c836b7 matched byte for byte at every stage of both levels, views and plain
SDC included; only the hand-off manifests differ, in the checksum of the
SPEF, whose date line changes (`runs/repeat_1.rst`). The mirroring session
repeats with the allocator's defaults; with `GLIBC_TUNABLES` changing its
mapping threshold it did not. `make handoff` also writes a `MANIFEST` with
each view's writer, run and commit. The back-end stages run on six threads
(`BACKEND_THREADS`), because the detailed router's result depends on the
count. `build/` may be a link to a cache folder.

The ECO rounds repair on the extracted wires of the routed level. New or
resized cells that stand within 3 um of a band join its fence and are placed
inside it, so that the channels beside the bands, which carry the buses
between the bands and the tiles, stay free, and each keeps a free site on
either side at the top. A round that ends with any router marker fails and
names them (`runs/top_eco_channels.rst`).

The project's own checks run on a level's final netlist or database, and
each has a test target that must fail on a planted fault:

| Target | Check |
|---|---|
| `check-floorplan-final` | on the final database: utilization, macro keep-outs, logic cells outside the logic regions, macro orientation, pin sides and the clock pin's place, routing layers of pins and wires, scan chains traced (`test-check-floorplan` plants a pin on the wrong edge, a wire above the top signal layer and, at the top, a flip-flop in the spine and an unwired tile scan input; the tile's faults run in CI, the top's and the changed top's in `make signoff`) |
| `scan-shift` | a pattern through every scan chain, with length, polarity and order |
| `four-state` | every control output known after the resets, from all X |
| `area-report` | utilization, channel widths, SLVT share, the coefficient register file's area and read slack |
| `flat-timing` | top and tile netlists timed flat with their SPEFs, both corners and modes |
| `clock-skew` | clock insertion and skew over every flip-flop, tile flip-flops included, and the launch-to-capture skew of the top's worst 100 setup and hold paths |
| `rf-report` | for each of the twelve tiles, the coefficient register file's area share and read slack, and each running-sum hop's setup and hold, timed flat |
| `handoff-timing` | the hand-off's netlist, SPEF, views and plain SDC timed in a plain OpenSTA session, against the sign-off's worst setup and hold in each mode and corner, within 1 ps |

`make signoff` runs `handoff-timing` on each level after its sign-off run,
since it reads that run's report. Its test target needs a signed-off build.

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
- closure and release 1.0.1: one clean `make signoff RELEASE=1` (`release_3`)
  gives `SIGNOFF PASS` at both levels under the release bars, with every
  project script passing, `make handoff-timing` included, and
  `signoff/pending` is empty. Release 1.0 (`release_2`) passed the same way
  on its own top;
- release 1.1 (`release_5`): the saturated-value count as an ECO on release
  1.0.1's top, with its patches, change stage, sign-off configuration,
  `[frozen]` table, goals and record row; the tile and the top PASS under the
  release bars and equal a build of release 1.0.1's commit byte for byte;
  the changed top passes 30 checks, `equiv` and `frozen` among them, and
  every project script on all three; the review's four findings of the
  change have their runs (`doc/design_review.rst`); the 1.1 hand-off and the
  integration guide's section Release 1.1 and 1.1.1;
- release 1.1.1 (`release_7`): the change stage's pin-access step brings
  the nets routed again from 444 to 373 (at most 400), and the changed top
  gives `SIGNOFF PASS` under the release bars with its record row renewed;
  `signoff/pending` is empty;
- the floorplan check on every level's final database in `make signoff`,
  with its planted faults on both tops, a pin on the wrong edge among them;
  it passed on all three levels of `release_7`;
- seven interface rules corrected in the interface description, the
  specification and the integration guide (section Changes from release
  1.1);
- repeatable builds: mirroring runs in a session of its own, and two clean
  builds of 9c836b7 are byte for byte the same at every stage of both levels,
  views and plain SDC included (`runs/repeat_1.rst`);
- the ECO round's stop on DRT-1231 in `release_1`: 33 of the round's wire
  buffers had been placed in the channel beside the west band, on the buses
  that leave it. With new cells kept out of the channels and padded, the
  round routes that database to 0 markers, and a round that leaves any
  marker fails (`runs/top_eco_channels.rst`);
- plain hand-off SDC for each mode and corner, which reads without the
  sign-off command and gives the sign-off's worst setup and hold within
  1 ps (0.001 ps in `release_3`);
- flat timing's shift mode, which had left the gated registers untimed
  because it read the kit's own clock gate arc (+25.5 ps of shift hold at SS
  on `release_2`'s layout, +19.8 ps with the arc freed, the sign-off's
  figure);
- eight survivors of the sign-off command's mutant draws that only open a
  clock gate or a load enable behind one, invert a gate's clock or hold the
  tiles out of reset: the specification now states when each gate is open
  and when the tiles' reset follows the core reset, and the probed bench
  catches all eight (`make test-gate-mutants`, which CI runs on five of
  them, and on the entry-44 survivor as a sixth; `doc/verification.rst`). The sign-off command's own check still
  counts them as survivors, since its bench builds without the probes;
- the clock tree paths of the top's Liberty views. The timing model picks
  the earliest and latest sink by its whole latency, a tile's own tree
  included, but writes only the part up to the tile's pin (at FF a maximum
  of 245.0 ps against 354.1 ps flat in `closure_2`). The views step replaces
  each such figure with the whole latency, and `release_3`'s views lie
  within 2.8 ps of the flat arrivals (`make view-error`);
- the chain end's hold in flat timing (-4.2 ps in `closure_1`, +10.3 ps in
  `release_3`). The tile's fast view reads its rising output 8.9 ps later
  than the tile's own timing, because it carries one arc per edge from the
  slower path, so the ECO repairs hold with the tile's early delays derated
  to 0.87 (`runs/closure_1.rst`, `runs/top_route_6.rst`);
- the top's router hot spot after the clock tree (`runs/top_route_5.rst`)
  and the slew misses of earlier top runs;
- the project's scan shift, four-state, floorplan, area, clock skew, flat
  timing, register file and hand-off timing checks, and the view comparison,
  each seen to fail on its planted faults (`runs/release_2.rst` and
  `runs/release_3.rst`);
- the hand-off target with its manifest, and the integration guide.

Open:

- the top's own views read its outputs up to 15.5 ps late for hold at FF
  (`scan_out`; 14.2 ps on `img_valid`), because the model writes each
  output edge's arc from its latest path, which a timer then uses for hold
  too. The integration guide gives the margin by port (`make view-error`
  on `release_3`).

Noticed:

- The mirroring session repeats with the allocator's defaults only. With
  `GLIBC_TUNABLES` mapping every table page on its own, two runs of the top's
  mirroring stage gave two different databases, and with address
  randomization also off (`setarch -R`) two runs agreed. The flow does not
  set either (`runs/repeat_1.rst`).
- The hand-off manifests of two identical builds differ in the SPEF's
  checksum, because the SPEF carries the time it was written.
- The last survivor of the top's draw that is not equivalent, the write
  enable of coefficient entry 44 of tile 10 stuck at 1, is now caught by the
  probed bench: `test=core_reset` stops a set copy right after that entry,
  and `make test-gate-mutants` plants it in tile 10 alone. The stop rests
  on a fixed latency from the START's acknowledge, and at two of 36 seed and
  phase pairs tried it lands one entry early, which its probe reports
  (`doc/verification.rst`).
- The changed top's port skew at FF is 43.8 ps against the limit of
  47.15 ps (42.4 ps in release 1.0.1, 43.2 ps in release 1.1).
- The sign-off command counts each tile copy's power from the tile's own
  run under `build/signoff`. A run of the changed top made before the tile's
  read 69.2 mW instead of 93.4 mW and failed `levels`, so the record row was
  taken after the tile's run (`runs/change_1.rst`).
- On a routed database the floorplan script had stopped at its wire-layer
  rule, which called a method that `dbWire` does not have, and it counted
  fill cells as logic (the tile read 100.0%). Both were found when the check
  first ran on the final databases, and both are fixed: the wires are
  decoded, and fill and decap cells are left out of utilization and of the
  logic-region rule but still count in the keep-outs.
- The machine of `release_5` was new to the project and is faster: the same
  `make signoff` took 2 h 8 min with the changed top where `release_3` took
  2 h 48 min without it (beside a second build).
- The patched bench never sets count bits 9 to 25 (its largest count is
  265), and a strobe a few cycles late passes at the ports and fails only
  the probed bench.
- The sign-off DRC check runs the deck on 203 of the top's 1,012 windows. A
  second draw (`--seed 2`) passed on the top of `release_3`, as one did on
  release 1.0's, so 406 draws in all, some of them possibly the same window.
- The next worst top paths after the `img_ready` port ran from the
  sequencer's `swath_shift` copy (west band) to the output stage's rounding
  registers (east band) in `closure_2`. The copy changes only at a swath
  start, so a copy in the output stage would take it off the critical list.
