# Amorgos-FME

Amorgos-FME is the Reed-Solomon-weighted PAM4 mask-test engine of an
oscilloscope analysis ASIC, hardened as the flat block `amorgos_fme` on ASAP7
at 1.125 GHz and arrayed eight times on the chip. It takes ten PAM4 unit
intervals a cycle, decodes each RS(544,514) codeword over GF(2^10) (the KP4
code), corrects the decisions cut through at a fixed latency of 316 cycles,
tests every UI against three hexagon masks on the folded eye with weights that
follow the decoder's outcome, keeps a 64 x 64 image of the UIs the decoder
changed in four SRAM tiles, which software can freeze to read one consistent
copy, and passes one 64-bit summary record per codeword along a chain of
abutted instances. Configuration is over APB.

![1.3 block by unit](runs/r21_units.png)

The picture is the routed 1.3 block (run r21, before its routed ECO) with the
cells coloured by unit, the seven SRAMs (record SRAMs on the north-west, eye
tiles on the north-east), the monitor keep-out low on the vertical midline and
the pin groups, without wires. The routed 1.2 block with its M2 to M5 wires is
`runs/r20_routed.png`, the routed 1.3 block after its routed ECO
`runs/r23_routed.png`, the routed 1.0 block `runs/r16_routed.png`, and the 89
cells that the image freeze of release 1.1 adds to it are shown in
`runs/r17_eco_changed.png`. The monitor keep-out of the routed 1.2 block and
8 um round it are `runs/r22_keepout_m1_m4.png` (M1 to M4: empty) and
`runs/r22_keepout_m5_m7.png` (M5 to M7).

**Status: release 1.2, power recovery, is the signed-off release; release
1.3, the 1.25 GHz speed grade, is built but not yet released.** The chip is
offered in two parts that share one floorplan: release 1.2 is the 1.125 GHz
part (888.9 ps) and release 1.3 the 1.25 GHz part (800 ps), with the same
function, latency, pins and outline.

Release 1.3 is the 1.2 RTL with a timing patch (`fast/timing.patch`), built
again from synthesis by the 1.0 scripts with 1.2's settings, the 800 ps
constraints of `constraints/fast` and a routed ECO of its own
(`fast/eco_route.tcl`), all given as make settings whose defaults the released
builds keep, so that no file that the stages of the 1.0, 1.1 and 1.2 builds
hash differs from commit `5b089a6` (`fast/inputs_since.py`). The 1.3 routed
ECO is that of `flow/eco.tcl`, run in sessions of its own: when a session's
detailed route stops with DRT-1231, a pin without an access point, the ECO runs
again from the routed database in a new session that first destroys the wires
of the net of each pin named so far, at most five sessions. `make signoff`
signs off 1.0, 1.1, 1.2 and 1.3 in turn.

Run r24 (`runs/r24_fresh_clone_signoff.rst`) signed off the releases from a
fresh clone of commit `97842e0` and an empty build folder, as the four parts
of `make signoff` run one by one (`make signoff-1.0`, `-1.1`, `-1.3`, `-1.2`),
with the stages of different releases side by side and one detailed route at
a time:

* 1.0: SIGNOFF PASS (29 checks), every own check passed, make exit 0; final
  database byte for byte as in run r23.
* 1.1: SIGNOFF PASS (30 checks), every own check passed, make exit 0; final
  database byte for byte as in run r23.
* 1.3: SIGNOFF OPEN (25 passed; open: bench, coverage, mutants, gatesim,
  slack), every own check passed, make exit 0. Its routed ECO stopped once on
  DRT-1231 at the scan-enable pin of a Chien register beside the monitor
  keep-out (`u_chien.g_locator[10].term[3]`); the second session destroyed
  that net's wires and routed with no violation. The open items are its
  misses, each a row of `signoff/pending` with its figure and cause: setup
  at SS in func misses by 18.0 ps on 23 of 13,422 endpoints (-198.8 ps in
  all), every one the chain register's input from `chain_in_valid`; the
  locked bench's eye run fails its own freeze sweep at 800 ps, and for that
  run alone `coverage` and `mutants` cannot run and `gatesim` fails on the
  synthesis and final netlists (22 of 24). Every other check passes, power
  in the 1.3 window included (45.4 mW against at most 48.88 mW). 1.3 is not
  released.
* 1.2: SIGNOFF PASS (30 checks, lock included), every own check passed,
  make exit 0; setup +15.6 ps, hold +6.0 ps and 40.6 mW in replay, as in its
  release run r20.

`fast/inputs_since.py` on the clone's stamps, taken after each part, found
no stage input changed between the parts, and none of the 1.0, 1.1 and 1.2
stages' inputs, the 1.0 views included, changed since `5b089a6`.
Each release's last finished layout and sign-off are therefore those of run
r24, commit `97842e0`. The profile of the routed 1.2 layout at 800 ps and the
measures taken from it are recorded in `runs/r21_speed_grade.rst`.

Release 1.2 is the 1.1 function, cycle for cycle at every port and register
read, at lower power in replay: sign-off's power from 700 to 4,200 ns of the
workload run is 40.6 mW, against 47.7 mW for 1.0 and 1.1 and the target of at
most 44.0 mW. Its RTL is the 1.1 RTL with the clock-gating patch
`power/clock_gating.patch` (nine more clock gates over banks that hold in
replay, and the chain register's reset moved ahead of its multiplexer). It is
built again from synthesis by the 1.0 scripts, with settings whose defaults
rebuild 1.0 byte for byte: its outline and pins are read from the 1.1
database, its clock tree sizes leaves for their load and picks each SRAM's leaf
by its launching registers, and its routed ECO also repairs slew and
capacitance and buffers at its pin an input whose nearest cell is over 25 um
away. The release run r20 was `make signoff THREADS=8` in a fresh clone of
commit `2ebcc96` beside the locked limits, from an empty build folder. It
rebuilt the final databases of 1.0 and 1.1 byte for byte as in run r18,
built 1.2, and gave SIGNOFF PASS (30 checks, lock included) with every own
check passed on the 1.2 layout, in 282 minutes on eight threads. The
integration notes (`doc/integration.rst`, Release 1.2) say which views
changed, the new scan chains and the power per instance for the chip's budget.

The hand-off abstract of every release leaves the chip's monitor keep-out open
on M1 to M4 and obstructs it above only where the block has shapes
(`flow/views.tcl`); it is no longer one obstruction over the whole block on
each layer. Run r22 (`runs/r22_monitor_keepout.rst`) built 1.0, 1.1 and 1.2
again from the committed files, found no cell and no M1 to M4 shape in the box
of any of the three routed databases, wrote their views again and signed each
off again with the new keep-out and abstract checks: SIGNOFF PASS for 1.0 (29 checks), 1.1 (30) and 1.2 (30), with the same slack and power as their release runs, and every own check passed on each. The new
1.0 and 1.1 abstracts are one file, and 1.2's differs from it only in the
obstructions over the box on M5, M6 and V5, which follow its own wires. The
integration notes (Monitor keep-out) give the box and what the block has over
it.

Closed for this release: the power goal (40.6 mW against 44.0 mW); the
breakdown by unit, cell group, clock-tree level and clock gate
(`scripts/power_breakdown.py`, `make power-breakdown`); the enable proofs of the
six new gate kinds, each seen to fail on wrong-enable copies (`make
power-proofs`); the review cases PR-1 to PR-5, each with its test or run
(`doc/design_review.rst`); the locked bench on the 1.2 RTL and netlist, coverage
and mutants on the 1.2 design, and the unit benches of the gated copy (`make
power-unit`).

Release 1.1: Release 1.1 is release 1.0 and the
image-freeze ECO made on its routed database (`CTRL.EYE_FREEZE`,
`STATUS.EYE_FROZEN`). The 1.0 RTL (commit `0cecfd9`) and every 1.0 script
stay as they are, and `make` still rebuilds the 1.0 database. The freeze is
a patch in `eco/` that `make eco-src` applies to a copy, and the ECO script
`eco/image_freeze.tcl` adds its cells to the 1.0 database by hand, places them
in free sites with every 1.0 cell locked and reroutes the touched nets.
The release run r18 was `make signoff` in a fresh clone of commit `53b9287`
beside the locked limits. It rebuilt release 1.0 from nothing, byte for byte as
in run r16, and the ECO on it, byte for byte as in run r17, and gave SIGNOFF
PASS for both (29 checks for 1.0, 30 for the ECO), with every own check passed
on both layouts, in 179 minutes on eight threads. Later commits change only
the patch's benches and the documents, and those benches passed sign-off's
function checks on the same ECO database (run r17). The ECO has its own sign-off configuration
(`signoff/amorgos_fme_eco.toml`) with the same locked limits, a `[frozen]`
table on the 1.0 database and its own goals: no 1.0 cell moved, and cells and
rerouted nets within twice the patch's estimate (89 and 207). The ECO added 89
cells, moved none and rerouted 242 nets. `signoff/pending` was empty for it. The
integration notes (`doc/integration.rst`) are the hand-off note: the views and
which of them the ECO changed, the software sequence of the freeze, the
abutment and clock skew budgets, the estimates and what was not checked.

Closed in release 1.1: the image freeze with its exact cycles in the
interface description; the review cases EF-1 to EF-4 of the freeze, each with
its test or run (`doc/design_review.rst`); the bench's freeze tests under
traffic, at every offset of a burst, and against `EYE_CLEAR`, `STAT_CLEAR` and
each reset; the 1.0 bench on the patched RTL (`eco/bench_release_1_0.sh`),
where only the one run that sets `CTRL[1]` differs.

Open, and listed in the verification and integration notes:

* Sign-off's `rtl` check proves all but about 100 of its 20,000 compare points
  (101 in 1.0, 91 in the ECO, 117 in 1.2); those are Galois-field sums in the solver and
  the Chien search whose mapped XOR structure the proof cannot match to the
  RTL's, and they rest on 64 random runs of 20,000 cycles. `equiv` proves
  every point.
* `MISSING_MARKERS` and `EYE_DROPS_0` to `EYE_DROPS_2` are not driven to
  saturation, and the loss of an event in the cycle of a `STAT_CLEAR` cannot be
  caught from the ports.
* The mutants that survive the top-level bench change nothing that its ports
  can show.
* Figures that involve the SRAMs rest on their typical-only views and are
  estimates.
* `apb_enable` is unread by design, and listed in the sign-off configuration
  with its reason.
* In 1.1 the `EYE_FREEZE` register is off the scan chains, so that the chains
  keep their 1.0 length and polarity, and scan does not reach it; in 1.2 it is
  on a chain.
* 1.2: hold buffers rose from 3,717 to 3,925 in all, since the gated banks sit
  up to 32 ps from the tree's mean; those before SRAM inputs fell from 1,326 to
  1,078. Skew is 66.9 ps at SS and 62.7 ps at FF against 80 ps.
* 1.2: the worst data slew at FF is 319.7 ps against the 320 ps limit. The
  cause is found: the routed ECO judges slew on the global route's wire
  estimate (281.5 ps for that net, under the 288 ps its margin allows), not on
  the extraction (319.6 ps) (design review, R-8).
* The five clock gates of 1.0 now have enable proofs with wrong-enable copies
  that fail (`make fast-proofs`, on the 1.2 and 1.3 RTL); they rest on Yices
  induction alone, since abc PDR did not converge on them.
* 1.3 misses (run r24, fresh clone; the same in the working build of run
  r23): setup at SS in func -18.0 ps on 23
  of 13,422 endpoints (-198.8 ps in all), all the chain register's input
  from `chain_in_valid`, which is clocked about 55 ps before the tree's mean
  (the routed ECO's repair left it at -14.7 ps before its own estimate); the
  locked bench's eye run fails its own freeze sweep at 800 ps, so
  sign-off's `coverage` and `mutants` cannot run ("run test=eye does not
  pass") and `gatesim` fails that run on the synthesis and final netlists
  (22 of 24). Each miss is a row of `signoff/pending`, so 1.3's sign-off
  ends SIGNOFF OPEN. 1.3 is not released.
* 1.3: the routed ECO's first session stops with DRT-1231 on
  `u_chien.g_locator[10].term[3]` pin `SE`, beside the monitor keep-out; a
  second session that first destroys the wires of its net routes with no
  violation. Why the router finds no access point for that pin after the ECO
  and does in the main route is not known. The cases of
  `make fast-test-eco-route` show the driver's reading of the log, not the
  router's behaviour. Static IR drop of 1.3 is 1.04% (1.0 to 1.2: 0.60%),
  within the 2% limit and over the 1% that the block is designed for.
* The keep-out check's case on a routed database (`make test-check-keepout`: a
  cell and a signal wire moved into the box, and the abstract that
  `-bloat_occupied_layers` alone writes) needs a routed layout and runs outside
  CI; it failed both, as it should, on 1.0 and 1.2 in run r22. CI runs the
  small block's cases of `make test-checks`.
* The chip was not timed flat. The hop check takes the clock as reaching
  neighbouring copies together, and the chip must hold the skew to the stated
  budget.
* Sign-off's design-rule deck checks a draw of 59 of the die's 294 windows in
  each run.

## Targets and results

Release 1.3 figures come from the fresh clone of run r24, where they equal
those of the working build of run r23; 1.3 is not released. Release 1.0 figures come from its release run r16 and release 1.1 figures from
the release run r18, whose layouts equal those of runs r16 and r17 (`KES_PE` =
31, the 1.0 RTL of commit `0cecfd9` and the image-freeze patch). The replay
power of 1.0 and 1.1 was measured on those layouts with the 1.2 limits. Release
1.2 figures come from its release run r20 (commit `2ebcc96`). Run r24 gave
the same sign-off figures for 1.0, 1.1 and 1.2 from a fresh clone of commit
`97842e0`, and its sign-off row is that of r24. Figures that
involve the SRAMs rest on their typical-only views and are estimates.

| target | specification | 1.0 (r16) | 1.1 (r18) | 1.2 (r20, r24) | 1.3 (r24) | from |
|---|---|---|---|---|---|---|
| power in replay, 700 to 4,200 ns at TT | at most 44.0 mW (1.2) | 47.7 mW (estimate) | 47.7 mW (estimate) | 40.6 mW (estimate) | 45.4 mW in the 1.3 window, 700 to 3,800 ns, against at most 48.88 mW (estimate) | sign-off `power` with the 1.2 limits |
| power over the whole workload run | | 46.9 mW (estimate) | 46.9 mW (estimate) | not taken |  | sign-off `power` with the 1.0 limits |
| core clock at SS | 888.9 ps, 5% OCV, 27 ps uncertainty | setup slack +16.5 ps | +13.4 ps | +15.6 ps | 800 ps: **miss**, setup -18.0 ps on 23 chain-register inputs from `chain_in_valid` (-198.8 ps in all); every other path met | sign-off `slack`, func and shift, extracted |
| hold at FF | 8 ps uncertainty | hold slack +7.8 ps | +7.8 ps | +6.0 ps | +6.6 ps | sign-off `slack` |
| throughput | 10 UIs a cycle | 10.0 | 10.0 | 10.0 | 10.0 (bench at 800 ps) | bench workload run |
| latency | at most 320, no spread | 316 in every run | 316 in every run | 316 in every run | 316 in every run (bench at 800 ps) | bench |
| die area | at most 27,976 um2 (204.768 x 136.620 um) | 27,975 um2 | 27,975 um2, same outline | 27,975 um2, the 1.1 outline and pins (`frozen`) | the 1.1 outline and pins | sign-off `goals`, `frozen` |
| cells | about 53,000, `KES_PE` 31 to 46 | 58,267 without buffers, 64,170 with; 66,325 final | 66,414 final | 58,380 without buffers, 64,279 with; 66,947 final | 65,276 with buffers at synthesis; 69,287 final | synthesis, `make checks` |
| ECO cells and nets | within twice the patch's estimate (89, 207) | | 89 cells added, 242 nets rerouted | |  | sign-off `frozen`, `goals` |
| 1.0 cells kept in place | none moved | | none moved, removed or resized | |  | sign-off `frozen` |
| SLVT share | at most 32% | 9.21% | 9.29% | 10.41% | 8.81% | `make checks` |
| clock insertion at SS | at most 350 ps | 286.3 ps | 286.4 ps | 278.8 ps | 285.7 ps | `make checks` |
| clock skew | within 80 ps | 55.1 ps SS, 53.7 ps FF | 55.7 ps SS, 54.4 ps FF | 66.9 ps SS, 62.7 ps FF | 61.4 ps SS, 56.3 ps FF | `make checks` |
| clock slew at clock pins | at most 60 ps at TT | met | 49.5 ps | 50.9 ps | 47.5 ps | sign-off `clocks` |
| utilization | 52% at the floorplan | 51.1%, 54.3% of the core after routing | 54.3% after routing | 54.6% after routing | 55.6% after routing | flow, sign-off |
| static IR drop | 2% per rail; 1% designed for the block | 0.60% | 0.60% | 0.60% | 1.04%, over the 1% designed for | sign-off `ir` |
| DRC, LVS | none beyond a stock block's | 0 beyond the stock rules; LVS clean | 0; LVS clean | 0 beyond the stock rules; LVS clean | 0 beyond the stock rules; LVS clean | sign-off `drc`, `lvs` |
| slew and capacitance | Liberty's and the SDC's limits | met | met | met; worst 319.7 ps at FF against 320 ps | met | sign-off `electrical` |
| shift hold behind clock gates | none | no violation at SS and FF | no violation, +7.8 ps at FF | no violation, +7.4 ps at FF | no violation, +6.6 ps at FF | `make checks` |
| coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100% of 827 lines, 99.4% of 312 branches | **miss**: not run, since the eye run fails (pending) | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | 96.7%, 95.0% | 96.7%, 100% | **miss**: not run, since the eye run fails (pending) | sign-off `mutants` |
| Liberty views against the block | within 10 ps at every port | within 4.5 ps at SS, TT and FF | within 4.5 ps | within 1.5 ps at SS, 1.2 ps at TT, 1.3 ps at FF | within 1.2 ps at SS, 0.7 ps at TT and FF | `make checks` |
| abutted chain hop at SS and FF | met | +366.5 ps SS setup, +119.0 ps FF hold | +366.6 ps, +119.1 ps | +395.7 ps SS setup, +119.2 ps FF hold | +331.3 ps SS setup, +92.5 ps FF hold; with the receiving copy 80 ps off, +251.3 ps and +12.5 ps | `make checks` |
| clock skew between neighbouring copies | | receiving copy at most 119 ps later or 366 ps earlier | the same | receiving copy at most 119 ps later or 395 ps earlier | receiving copy at most 92 ps later or 331 ps earlier | from the chain hop |
| monitor keep-out | no cells, no M1 to M4 routing; abstract open there | none in the box; abstract open (r22) | the same (r22) | the same (r22) | none in the box; abstract open | `make checks` |
| sign-off | SIGNOFF PASS from a clean checkout | SIGNOFF PASS, 29 checks, fresh clone (r24, `97842e0`) | SIGNOFF PASS, 30 checks, fresh clone (r24) | SIGNOFF PASS (30 checks, lock included), fresh clone (r24) | SIGNOFF OPEN from a fresh clone (r24), make exit 0: open slack (setup/func/SS), bench, coverage, mutants and gatesim (22 of 24, the eye run), each a row of `signoff/pending`; not released | `make signoff` |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `amorgos_fme` |
| `tb/` | the self-checking testbench and the replace-on-write SRAM models |
| `model/` | the bit-accurate reference model, its tests, and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py`, and bad inputs for the own checks |
| `tests/unit/` | unit benches of the decoder, datapath, control and counter units (`make unit`) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the flow's `flow.sdc`; the 800 ps ones of 1.3 in `constraints/fast` |
| `flow/` | ORFS settings for synthesis, and the project's Tcl stages after it |
| `scripts/` | the project's own checks and CI |
| `eco/` | the image-freeze ECO: its patch, the ECO script, the equivalence reference and their make targets |
| `power/` | release 1.2: the clock-gating patch, the start floorplan, the enable proofs, the tree-stage power estimate and their make targets |
| `fast/` | release 1.3: the timing patch, its make targets, its routed ECO and the cases of its sessions, the equivalence proof with 1.2, the proofs of the 1.0 gates and the input-file list against a release commit |
| `signoff/` | the sign-off configurations of 1.0, of the ECO, of 1.2 and of 1.3, the locked limits, and the open items (`pending`) |
| `doc/` | specification, interface, integration notes, design review, model and verification notes |
| `runs/` | run records and the layout picture |

## Building and testing

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command, which CI runs through `.ci/run`:

    scripts/ci.sh

It runs the check that every `make` target the README and the documents
name is defined, with a document that names an undefined one (`make
check-docs`, `make test-check-docs`), the model tests, `signoff run signoff/amorgos_fme.toml --only
lock,design,bench,coverage,mutants`, the ECO's `signoff run
signoff/amorgos_fme_eco.toml --only lock,design,bench` on the patched copy and
the 1.0 bench on the patched RTL, 1.2's `signoff run
signoff/amorgos_fme_power.toml --only lock,design,bench` on the gated copy, the
proofs of every new clock gate's enable with their wrong-enable cases (`make
power-proofs`, which needs `sby`), the power breakdown script's bad inputs,
1.3's `signoff run signoff/amorgos_fme_fast.toml --only lock,design,bench` on
the timing copy at 800 ps (the eye run open), the proof that the units the
timing patch changes equal 1.2's and its failing copy (`make fast-equiv`,
`make fast-equiv-fails`), the proofs of every 1.0 and 1.2 clock gate on the 1.3
RTL (`make fast-proofs`, in the background), the flow through global placement with its
constraint, macro and supply checks (`make ci-flow`), the cases of 1.3's
routed-ECO sessions on that placed database (`make fast-test-eco-route`), the floorplan and scan
check (`make check-floorplan`), every own check on its bad inputs (`make
test-checks`, `make test-check-floorplan`) and, beside those steps, the unit
benches of 1.0, of the patched copy, of the gated copy and of the timing copy
(`make unit`, `make eco-unit`, `make power-unit`, `make fast-unit`), and closes
with a passed/failed count. From a fresh clone of commit `31b6577` it passed
22 of 22 steps in about 29 minutes, at low priority beside a 1.3 build; the
three steps added since (`check-docs`, `test-check-docs`,
`fast-test-eco-route`) passed on their own in a working build (run r23).

`make signoff` signs off every release in turn, each part running when one
before it fails: `make signoff-1.0` builds 1.0 to GDS and views and signs it
off; `make signoff-1.1` (`make eco-signoff`) builds the ECO on the 1.0
database; `make signoff-1.2` (`make power-signoff`) builds 1.2 from synthesis
on the 1.1 outline and pins; `make signoff-1.3` (`make fast-signoff`) builds
1.3 the same way at 800 ps. Each is the whole sign-off run of its
configuration followed by the own checks on its layout. `make fast-profile-1.2` and `make
fast-profile` give the timing profile at 800 ps of the 1.2 and 1.3 layouts.
Called as one target, `make signoff` runs its four builds and sign-offs one
after another; at the pace of run r24 that is about eight and a half hours on
eight threads, longer than a session. Run r24 ran the four parts as separate
make calls, with the stages of different releases side by side and one
detailed route at a time, and took five and a half hours from the first stage to 1.2's last own check. The own checks are the SLVT share, a four-state reset simulation, a
scan shift simulation through every chain, shift hold with `scan_en` free, the
clock tree's insertion and skew, the views against the routed block, the
chain hop between two abutted models, the monitor keep-out on the final
database (`check-keepout`: no cell, and no wire, via or pin on M1 to M4) and in
the abstract (`check-abstract`). `make test-check-keepout` fails the keep-out
check on a copy of a routed database with a cell and a wire moved into the box,
and the abstract check on the abstract that `-bloat_occupied_layers` alone
writes; it needs a routed database and is not part of CI. Other targets: `make synth`, `make
floorplan`, `make place`, `make picture`, `make cts`, `make route`, `make eco`,
`make finish`, `make views`, `make picture-final`, the ECO's `make eco-src`,
`make eco-synth`, `make eco-route`, `make eco-finish`, `make eco-views`, `make
eco-checks` and `make eco-picture`, `make early` (sign-off's
early check on the placed database), and the own checks of
`scripts/checks.mk` (`make checks`, `make test-checks` for their bad inputs).
Each stage reruns when the content of its inputs changes. Outputs go to
`build/`.
