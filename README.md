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

![routed block](runs/r16_routed.png)

The picture is the routed block with the signal wires of M2 to M5: the record
SRAMs on the north-west, the eye tiles on the north-east, and the monitor
keep-out as the dark square low on the vertical midline.

**Status: release 1.0, signed off.** The release run r16 was `make signoff`
in a fresh clone of commit `3fc5013`. It rebuilt every stage to GDS and the
views, gave SIGNOFF PASS with the die-area goal met (27,975 um2 against at most
27,976 um2), and every own check passed. The checks included the Liberty views,
with their early models, which agree with the routed block within 4.5 ps at
every port and corner, and the chain hop between two abutted instances at SS and
FF. Every figure below comes from that run unless it names another. Later
commits of the release add unit benches, the reference model's 2t+1 solver, a
CI step and documents, and change no flow stage, sign-off setting,
testbench or own check. `signoff/pending`
is empty. The integration notes (`doc/integration.rst`) are the hand-off note:
the views and how to read them, the abutment and clock skew budgets, the
estimates and what was not checked.

Closed for this release: the views folder holds only the block's own views;
the hit counters' upper bits and the counter wraps are checked by a unit bench
in CI; the specification gives the built outline and cell counts; the skew
budget between neighbouring copies is stated; the unit benches run in CI
against the one reference model.

Open, and listed in the verification and integration notes:

* `MISSING_MARKERS` and `EYE_DROPS_0` to `EYE_DROPS_2` are not driven to
  saturation, and the loss of an event in the cycle of a `STAT_CLEAR` cannot be
  caught from the ports.
* The mutants that survive the top-level bench change nothing that its ports
  can show.
* Figures that involve the SRAMs rest on their typical-only views and are
  estimates.
* `apb_enable` is unread by design, and listed in the sign-off configuration
  with its reason.
* The chip was not timed flat. The hop check takes the clock as reaching
  neighbouring copies together, and the chip must hold the skew to the stated
  budget.

The RTL is frozen at commit `0cecfd9`. A later RTL change needs a reason from
a report, a review or a failing test.

## Targets and results

Figures from run r16 (`KES_PE` = 31, the RTL of commit `0cecfd9`) unless named
otherwise. Figures that involve the SRAMs rest on their typical-only views and
are estimates.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS | 888.9 ps, 5% OCV, 27 ps uncertainty | setup slack +16.5 ps (func and shift, extracted) | r16, sign-off `slack` |
| hold at FF | 8 ps uncertainty | hold slack +7.8 ps, between two registers (the SRAM inputs keep more) | r16, sign-off `slack` |
| throughput | 10 UIs a cycle | 10.0 (`bench_uis_per_cycle`) | r16, bench workload run |
| latency | at most 320, no spread | 316 in every run | r16, bench |
| die area | at most 27,976 um2 (204.768 x 136.620 um) | 27,975 um2, 204.768 x 136.620 um | r16, sign-off `goals` |
| cells | about 53,000, `KES_PE` 31 to 46 | 58,267 without buffers, 64,170 with, at 31; 66,325 in the final netlist | r16, sign-off `size` |
| SLVT share | at most 32% | 9.21% of the final netlist's cells | r16, `make checks` |
| clock insertion at SS | at most 350 ps | 286.3 ps latest sink, late derate | r16, `make checks` |
| clock skew | within 80 ps | 55.1 ps at SS, 53.7 ps at FF, SRAM clock pins included | r16, `make checks` |
| utilization | 52% at the floorplan | 51.1% at the floorplan, 54.3% of the core after routing | r16 |
| static IR drop | 2% per rail; 1% designed for the block | 0.60% (`ir_drop_pct`) | r16, sign-off `ir` |
| power | | 46.9 mW on the workload (estimate) | r16, sign-off `power` |
| DRC, LVS | none beyond a stock block's | 0 markers beyond the stock rules; LVS clean | r16 |
| shift hold behind clock gates | none | every SI pin timed with `scan_en` free at SS and FF, no violation | r16, `make checks` |
| coverage | 90% lines and branches | 100% of lines and branches | r16, sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 95.0% | r16, sign-off `mutants` |
| Liberty views against the block | within 10 ps at every port | every port within 4.5 ps at SS, TT and FF, with the early models | r16, `make checks` |
| abutted chain hop at SS and FF | met | setup +366.5 ps at SS, hold +119.0 ps at FF | r16, `make checks` |
| clock skew between neighbouring copies | | receiving copy at most 119 ps later or 366 ps earlier | r16, from the chain hop |
| sign-off | SIGNOFF PASS from a clean checkout | SIGNOFF PASS, 29 checks, and every own check, from a fresh clone of `3fc5013` | r16 |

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
whole sign-off and then the own checks, and took 125 minutes on eight threads
(run r16) with CI sharing the machine. The own checks are the SLVT share, a four-state reset simulation, a
scan shift simulation through every chain, shift hold with `scan_en` free, the
clock tree's insertion and skew, the views against the routed block, and the
chain hop between two abutted models. Other targets: `make synth`, `make
floorplan`, `make place`, `make picture`, `make cts`, `make route`, `make eco`,
`make finish`, `make views`, `make picture-final`, `make early` (sign-off's
early check on the placed database), and the own checks of
`scripts/checks.mk` (`make checks`, `make test-checks` for their bad inputs).
Each stage reruns when the content of its inputs changes. Outputs go to
`build/`.
