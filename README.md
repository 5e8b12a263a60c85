# Pincer-CPR

Pincer-CPR is the carrier frequency and phase recovery slice of a 200G
coherent-lite receiver DSP. Each cycle it takes sixteen 8-bit real IF
samples, forms four analytic symbols, mixes them to baseband with an NCO,
picks the best of 16 test phases for every symbol over a centered
128-symbol window, and returns four derotated 16QAM symbols. A
proportional-integral loop steers the NCO, and an AHB-Lite slave on the
400 MHz fabric clock holds the loop settings. It is built flat in ASAP7
with 18 register-file macros, at 1.0625 GHz and, as a second grade of the
same cell, at 1.125 GHz.

<img src="runs/img/readme.png" alt="Layout of Pincer-CPR" width="400">

The routed block without its wires: window banks along the north and south
edges, symbol delay memories in the east, standard cells in grey, the
keep-out at the southeast corner, pins on their edges.

## Targets and results

Three layouts are handed off: the 1.0625 GHz layout on the updated kit (the
ECO, which chip integration instantiates), its frozen reference on the
installed kit, and the 1.125 GHz grade, built on the updated kit from
synthesis. Sign-off figures come from runs `eco14`, `full11` and
`fast14`; the release run `rel14` rebuilt all three layouts byte for byte
and gave the same figures, and its equivalence chain proved every step.
A figure marked *(estimate)* rests on the register file's typical-only
view; the setup, hold, shift, port budget, skew and slew rows were read in
run `rel14`'s sign-off reports for all three layouts, where no worst path
passes a register-file pin and the worst skew and slew pins are
registers, so they stand unmarked (run record "Release 1.4 sign-off",
section "Figures on the register file's view").

| Target (specification) | ECO, 1.0625 GHz (`eco14`) | Frozen, 1.0625 GHz (`full11`) | Grade, 1.125 GHz (`fast14`) |
|---|---|---|---|
| Setup slack at SS, OCV, `func`: >= 0 | +14.2 ps | +22.9 ps | +28.3 ps |
| Hold slack at SS and FF: >= 0 | +38.2, +13.7 ps | +25.5, +9.8 ps | +31.1, +10.3 ps |
| Setup slack in scan shift at SS: >= 0 | +587.1 ps | +593.5 ps | +589.1 ps |
| Port budgets (376 ps in, 424 ps out, AHB 1.25 ns) | met | met | met |
| Port register skew at SS; clock slew at TT: within the sign-off's bars | 11.2 ps; 33.0 ps | 11.3 ps; 32.3 ps | 6.9 ps; 34.4 ps |
| Static IR drop per rail: at most 2% (grade: 1%) | 0.99% VDD, 0.89% VSS *(estimate, upper bound)* | 0.99%, 0.89% *(estimate, upper bound)* | 0.75%, 0.83% *(estimate, upper bound)* |
| Die area: at most 17,920 um2 | 17,917 um2 | 17,917 um2 | 17,917 um2 |
| Utilization at the floorplan: 52 +/- 2% | 52.0% | 52.0% | 53.3% |
| Abstract: equal to release 1.0's | equal | equal | equal |
| SLVT share: at most 28% | 11.8% | 12.5% | 8.4% |
| Banned cells of the updated kit (106 drives: every SLVT flip-flop and each SLVT cell's smallest drive): none | 0 | 3,229, not judged (installed kit) | 0 at every stage |
| DRC, LVS, routing: clean | clean | clean | clean |
| Equivalence: every netlist proven equal to the one before it, from the RTL | all points proven | all points proven | all points proven |
| Throughput: 4 symbols a cycle | 4.0 | 4.0 | 4.0 |
| Loop latency: at most 40 cycles | 34 | 34 | 34 |
| Reset release to first block: at most 24 cycles | 18 | 18 | 19 |
| Cells (about 52,000); standard-cell power at TT | 48,840; 32.6 mW | 46,772; 31.4 mW | 48,785; 34.0 mW |
| Hand-off view check | pass | pass | pass |

DRC runs on the windows that the sign-off samples, not on the whole die.
Release-by-release figures (hold buffers, SLVT counts, slack by path class)
are in the [release notes](doc/release_notes.rst).

## Building and signing off

You need the `signoff` command (the project's sign-off, see `signoff
help`), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step
that each runs, and Verilator, OpenROAD, KLayout and Python 3. Set
`FLOW_HOME` to the flow scripts' folder that holds the ASAP7 platform.
`build/` may be a link to a cache folder; `make` rebuilds everything in it
from the committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command, 8 to 16 minutes (runs `ci21` on a clean clone of ad5d417 and `ci13b` of 4cb61b3): the sign-off's function checks, the flow through the clock tree with the floorplan and chain checks, equivalence from the RTL to the clock tree netlist (the last that CI writes), the early sign-off run, the own checks, and the grade's synthesis and placement on the updated kit and the testbench at its period; each own check also refuses a bad input |
| `make` | the three layouts to GDS with pictures and hand-off views (`build/handoff`, `build/handoff_eco`, `build/handoff_fast`) |
| `make signoff` | everything from a clean checkout, then the three whole sign-off runs, the equivalence chains, the own scripts, the view check, the register file clock window and the abstract comparison, each with its bad input; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make equiv-chain`, `make fast-equiv` | the equivalence chain of the 1.0625 GHz layouts and of the grade |
| `make fast` | the 1.125 GHz grade alone (`make GRADE=fast <stage>` for one stage) |
| `make handoff-check` | reads the hand-off sets back as a top level would |
| `make timing-classes`, `make fast-timing-classes` | slack by path class and hold buffers, from the sign-off runs' parasitics |
| `make bench`, `make fast-bench` | every testbench run in Verilator and in the simulator, at 0.941 ns and at the grade's 0.888 ns |

CI leaves routing, the grade's clock tree, the views and the whole sign-off
to `make signoff`.

## Documents

- [Specification](doc/specification.rst): function bit for bit, pipeline, clocks, resets, floorplan, power, speed grades.
- [Interface](doc/interface.rst): ports, register map, responses and ordering.
- [Integration notes](doc/integration.rst): views, pins, supply and IR budget, clocks, resets and scan for the top level.
- [Release notes](doc/release_notes.rst): each release's contents, targets, sign-off and limitations, which grade to instantiate, what to reload.
- [Verification](doc/verification.rst) and [design review](doc/design_review.rst): the testbench runs, and each review finding with its covering test or run.
- [Runs](runs/README.rst): one row per run, with a record for each that decided something.

## Status

Release 1.4 (commit 97dbf52) is signed off under the release bars on a
clean clone beside the specification's locked files (run `rel14`, see the
run record "Release 1.4 sign-off"): `SIGNOFF PASS` for `pincer_cpr`,
`pincer_cpr_eco` and `pincer_cpr_fast`, every equivalence step proven,
every own script passing with its bad input refused. It bans the smallest
drive of every SLVT cell (106 drives, 102 before), which took 288 banned
instances out of the ECO layout and 48 out of the grade; both layouts
changed (DEFs af8c199fccac and 27fe78879600), the frozen one did not
(89ad4bacb052). The figures above come from that commit's layouts.
The RTL is frozen at commit 0060539, the outline at 151.85 x 117.99 um.

Closed: specification, reference model, RTL, testbench (all mutants
caught), constraints for both modes, scan, the flow to GDS, the kit-update
ECO, the 1.125 GHz grade, the hand-off views and the equivalence chain.

Open, each for the reason given:

- The ECO layout holds 5,786 SLVT cells, over release 1.0's 4,764, because
  the ECO recipe's setup repair puts more cells back in SLVT
  (`tb/pending`, `slvt_count_eco`).
- DRC runs on the sign-off's sampled windows (39 of 192 per draw); five
  draws on the ECO layout reached about half of the die.
- The register files have only a typical Liberty view and no layout, so
  timing and power through them are estimates, and the GDS holds them as
  empty black boxes.
- The sign-off's RTL check proves 4,901 to 4,933 of the 6,832 registers'
  next states and covers the rest (the derotation products) by 20,000
  random cycles. The equivalence chain proves every compare point of every
  netlist, those products included, from the RTL to the last netlist.
- No top-level flow has read the views; the view check stands in for it.
