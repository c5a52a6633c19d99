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

![routed block](runs/r12_routed.png)

The picture is the routed block with the signal wires of M2 to M5: the record
SRAMs on the north-west, the eye tiles on the north-east, and the monitor
keep-out as the dark square low on the vertical midline.

**Status: signed off.** `make signoff` in a fresh clone of commit `a3c023a`
(run r15) rebuilt every stage to GDS and the views, gave SIGNOFF PASS, and every
own check passed, the hand-off checks included: the Liberty views, with their
early models, agree with the routed block within 4.5 ps at every port and
corner, and two abutted instances meet the chain hop at SS and FF. Later
commits change only documents and run records. `signoff/pending` is empty. The
hand-off views and how the chip should read them are in the integration notes
(`doc/integration.rst`).

The RTL is frozen at commit `0cecfd9`. A later RTL change needs a reason from
a report, a review or a failing test.

## Targets and results

Figures from run r13, the clean rebuild of commit `3a1df89` (`KES_PE` = 31,
the RTL of commit `0cecfd9`), and from run r14, its sign-off and own checks
at commit `660f223` on the same layout, unless named otherwise. Run r15, the
fresh rebuild of commit `a3c023a`, gave the same layout and the same figures. Figures that involve the
SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS | 888.9 ps, 5% OCV, 27 ps uncertainty | setup slack +16.5 ps (func and shift, extracted) | r13, sign-off `slack` |
| hold at FF | 8 ps uncertainty | hold slack +7.8 ps, between two registers (the SRAM inputs keep more) | r13, sign-off `slack` |
| throughput | 10 UIs a cycle | 10.0 (`bench_uis_per_cycle`) | r13, bench workload run |
| latency | at most 320, no spread | 316 in every run | r13, bench |
| cells | about 53,000, `KES_PE` 31 to 46 | 58,267 without buffers, 64,170 with, at 31 | r03, r13 |
| SLVT share | at most 32% | 9.21% of the final netlist's cells | r13, `make checks` |
| clock insertion at SS | at most 350 ps | 286.3 ps latest sink, late derate | r13, `make checks` |
| clock skew | within 80 ps | 55.1 ps at SS, 53.7 ps at FF, SRAM clock pins included | r13, `make checks` |
| utilization | 52% at the floorplan | 54.3% of the core after routing | r13 |
| static IR drop | 2% per rail; 1% designed for the block | 0.60% (`ir_drop_pct`) | r13, sign-off `ir` |
| power | | 46.9 mW on the workload (estimate) | r13, sign-off `power` |
| DRC, LVS | none beyond a stock block's | 0 markers beyond the stock rules; LVS clean | r13 |
| shift hold behind clock gates | none | every SI pin timed with `scan_en` free at SS and FF, no violation | r13, `make checks` |
| coverage | 90% lines and branches | 100% of lines and branches, with the counters run | r14 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | r14 |
| Liberty views against the block | within 10 ps at every port | every port within 4.5 ps at SS, TT and FF, with the early models | r14, `make checks` |
| abutted chain hop at SS and FF | met | setup +366.5 ps at SS, hold +119.0 ps at FF | r14, `make checks` |
| sign-off | SIGNOFF PASS from a clean checkout | SIGNOFF PASS, 29 checks, and every own check, from a fresh clone of `a3c023a` | r15 |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file; top `amorgos_fme` |
| `tb/` | the self-checking testbench and the replace-on-write SRAM models |
| `model/` | the bit-accurate reference model, its tests, and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py`, and bad inputs for the own checks |
| `tests/unit/` | unit benches of the decoder, datapath, control and counter units (`make unit`) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and the flow's `flow.sdc` |
| `flow/` | ORFS settings for synthesis, and the project's Tcl stages after it |
| `scripts/` | the project's own checks and CI |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, integration notes, design review, model and verification notes |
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
constraint, macro and supply checks (`make ci-flow`), the floorplan and scan
check (`make check-floorplan`), every own check on its bad inputs (`make
test-checks`, `make test-check-floorplan`) and, beside those steps, the unit
benches (`make unit`, with the counters bench's mutants), and closes with a
passed/failed count.

`make signoff` builds every stage to GDS and the views, ECO included, runs the
whole sign-off and then the own checks, and took 77 minutes on eight threads
(run r12) with the machine shared. The own checks are the SLVT share, a four-state reset simulation, a
scan shift simulation through every chain, shift hold with `scan_en` free, the
clock tree's insertion and skew, the views against the routed block, and the
chain hop between two abutted models. Other targets: `make synth`, `make
floorplan`, `make place`, `make picture`, `make cts`, `make route`, `make eco`,
`make finish`, `make views`, `make picture-final`, `make early` (sign-off's
early check on the placed database), and the own checks of
`scripts/checks.mk` (`make checks`, `make test-checks` for their bad inputs).
Each stage reruns when the content of its inputs changes. Outputs go to
`build/`.
