# Amorgos-FME

Amorgos-FME is the Reed-Solomon-weighted PAM4 mask-test engine of an
oscilloscope analysis ASIC, hardened as the flat block `amorgos_fme` on ASAP7
at 1.125 GHz and arrayed eight times on the chip. It takes ten PAM4 unit
intervals a cycle, decodes each RS(544,514) codeword over GF(2^10) (the KP4
code), corrects the decisions cut through at a fixed latency of 316 cycles,
tests every UI against three hexagon masks on the folded eye with weights that
follow the decoder's outcome, keeps a 64 x 64 image of the UIs the decoder
changed in four SRAM tiles, and passes one 64-bit summary record per codeword
along a chain of abutted instances. Configuration is over APB.

![placed block](runs/r04_placed.png)

The picture is the placed block (run r04): the record SRAMs on the north-west,
the eye tiles on the north-east, the monitor keep-out as the dark square on the
vertical midline.

**Status: not signed off.** The block is synthesized, scan-replaced, floorplanned
and placed. The function checks pass. The clock tree, routing, GDS and a whole
sign-off run are the next work, and the open items are in `signoff/pending`.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS | 888.9 ps | placed WNS +18 ps, TNS 0 (ideal clocks, estimated wires, 5% OCV, 27 ps) | r04, commit of this README |
| throughput | 10 UIs a cycle | 10.0 (`bench_uis_per_cycle`) | bench workload run |
| latency | at most 320, no spread | 316 in every run (`bench_latency_cycles`) | bench |
| cells | about 53,000, `KES_PE` 31 to 46 | 58,267 without buffers, 64,170 with, at `KES_PE` = 31 | r03 |
| SLVT share | at most 32% | 15.6% of cells (synthesized netlist) | r03 |
| utilization | 52% at start | see r04 | r04 |
| clock insertion at SS | at most 350 ps | 290 ps after the tree, skew 64 ps (estimate, before routing) | back-end run, not yet recorded |
| static IR drop | 2% per rail, 1% for the block | not yet measured on a routed block | |
| coverage | 90% lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | passes | `signoff --only mutants` |
| sign-off | SIGNOFF PASS | not run whole | |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `amorgos_fme` |
| `tb/` | the self-checking testbench and the replace-on-write SRAM models |
| `model/` | the bit-accurate reference model, its tests, and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py`, and bad inputs for the own checks |
| `tests/unit/` | unit benches of the decoder, datapath and control units |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the flow's `flow.sdc` |
| `flow/` | ORFS settings for synthesis, and the project's Tcl stages after it |
| `scripts/` | the project's own checks and CI |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, design review, model and verification notes |
| `runs/` | run records and the layout picture |

## Building and testing

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout and Python 3.

The test command, which CI runs through `.ci/run`:

    scripts/ci.sh

It runs the model tests, `signoff run signoff/amorgos_fme.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
constraint, macro and supply checks (`make ci-flow`), and the floorplan and scan
check (`make check-floorplan`), and closes with a passed/failed count.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`,
`make early` (sign-off's early check on the placed database), and the own
checks of `scripts/checks.mk` (`make -f scripts/checks.mk checks`,
`test-checks` for their bad inputs). Each stage reruns when the content of its
inputs changes. Outputs go to `build/`.
