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

![placed block](runs/r07_placement.png)

The picture is the placed block: the record SRAMs on the north-west,
the eye tiles on the north-east, the monitor keep-out as the dark square on the
vertical midline.

**Status: not signed off.** The block has been routed to GDS, and the whole
sign-off run on that layout gave SIGNOFF PASS with every own check passing
(run r09). The project is signed off only when `make signoff` does the same
from a clean checkout, which has not been run yet. The open items are in
`signoff/pending`: that run and the two hand-off checks of the Liberty views.
The denser grid of run r08 was routed in run r10 (drop 0.60%, setup +17.5 ps,
hold +1.6 ps), where only the timing, layout and deck groups were run.

The RTL is frozen at commit `0cecfd9`. A later RTL change needs a reason from
a report, a review or a failing test.

## Targets and results

Figures from run r06 (`KES_PE` = 31, the RTL of commit `0cecfd9`), unless
named otherwise. Run r06 was routed before the power-grid change of run r08,
so the committed grid script differs from the one that made it. Figures
that involve the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS | 888.9 ps, 5% OCV, 27 ps uncertainty | setup slack +7.0 ps (func and shift, extracted) | r06, sign-off `slack` |
| hold at FF | 8 ps uncertainty | hold slack +0.8 ps, at an SRAM address input (estimate) | r06, sign-off `slack` |
| throughput | 10 UIs a cycle | 10.0 (`bench_uis_per_cycle`) | bench, workload run |
| latency | at most 320, no spread | 316 in every run | bench |
| cells | about 53,000, `KES_PE` 31 to 46 | 58,267 without buffers, 64,170 with, at 31 | r03 |
| SLVT share | at most 32% | 9.2% of the final netlist's cells | r06, `make checks` |
| clock insertion at SS | at most 350 ps | 287 ps latest sink, late derate | r06, `make checks` |
| clock skew | within 80 ps | 54 ps at SS, 53 ps at FF, SRAM clock pins included | r06, `make checks` |
| utilization | 52% at the floorplan | 54% of the core after routing | r06 |
| static IR drop | 2% per rail; 1% designed for the block | 0.60% on the denser grid (1.06% on r06) | r10, sign-off `ir` |
| power | | 46.9 mW on the workload | r06, sign-off `power` |
| DRC, LVS | none beyond a stock block's | 0 markers beyond the stock rules; LVS clean | r06 |
| shift hold behind clock gates | none | 6,394 of 6,394 SI pins timed, worst +6.7 ps at FF | r06, `make checks` |
| coverage | 90% lines and branches | 99.3% lines, 99.0% branches | r06 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | r06 |
| sign-off | SIGNOFF PASS from a clean checkout | SIGNOFF PASS on the r06 layout, 28 checks; clean rebuild not run | r09 |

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

`make signoff` builds every stage to GDS and the views, ECO included, runs the
whole sign-off and then the own checks, and takes about two hours on six
threads. Other targets: `make synth`, `make floorplan`, `make place`, `make picture`,
`make cts`, `make route`, `make eco`, `make finish`, `make views`,
`make early` (sign-off's early check on the placed database), and the own
checks of `scripts/checks.mk` (`make -f scripts/checks.mk checks`,
`test-checks` for their bad inputs). Each stage reruns when the content of its
inputs changes. Outputs go to `build/`.
