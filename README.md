# Pincer-CPR

Pincer-CPR is the carrier frequency and phase recovery slice of a 200G
coherent-lite receiver DSP. It takes sixteen 8-bit real IF samples per cycle
of a 1.0625 GHz clock, forms four analytic symbols, mixes them to baseband
with an NCO, picks the best of 16 test phases for every symbol over a
centered 128-symbol window, and returns four derotated 16QAM symbols per
cycle. A proportional-integral loop steers the NCO, and an AHB-Lite slave on
the 400 MHz fabric clock holds the loop settings. It is built flat in ASAP7
with 18 register-file macros.

![Layout of Pincer-CPR](runs/img/readme.png)

The picture shows the routed block without its wires: the eight window
banks along the north and south edges, the two symbol delay memories in the
east region, the standard cells in grey, the keep-out at the southeast
corner, and the pins on their edges (samples west, symbols east, AHB-Lite
north, scan south).

## Release 1.2: the 1.125 GHz grade

Release 1.2 adds a second grade of the same block for subcarriers at
4.5 GBd: `clk` at 1.125 GHz (0.888 ns), signed off as its own
configuration, `pincer_cpr_fast`. It runs the frozen RTL cycle for cycle,
keeps release 1.1's outline, pins, macro places and abstract, and is built
from synthesis on the updated kit, so no banned cell is ever placed and
there is no ECO (`make fast`, views in `build/handoff_fast`). Release 1.2
is commit 2991d52, signed off under the release bars on a clean clone (run
`rel12`). Release 1.1
stays the 1.0625 GHz hand-off, unchanged: its two final DEFs rebuild byte
for byte. The grade's synthesis takes LVT logic beside RVT and SLVT, its
south window banks get a stronger grid under the abstract's obstruction,
and its clock tree balances the datapath's gated branch against the rest
of `clk` (see `runs/fast_grade.rst`; the timing study that chose the gains
is `runs/grade_timing_study.rst`). No RTL patch was needed. The figures
come from the grade's sign-off run `fast`, its own scripts and `make
fast-timing-classes` on that run's parasitics; release 1.1's from run
`eco11`.

| Figure | Release 1.1, ECO (0.941 ns) | Target | 1.125 GHz grade (0.888 ns) |
|---|---|---|---|
| Setup WNS at SS with OCV, `func` | +12.5 ps | >= 0 | +33.5 ps |
| Hold at SS and FF, both modes | +38.3 ps, +14.0 ps | >= 0 | +30.4 ps, +9.6 ps |
| Port budgets (376 ps in, 424 ps out, AHB 1.25 ns), scan shift | met | met | met; shift setup +605.4 ps |
| Static IR drop per rail | 0.99% VDD, 0.89% VSS (against 2%) | at most 1% | 0.75% VDD, 0.83% VSS |
| SLVT share; banned instances | 12.5%; 0 after the ECO | at most 28%; 0, none ever placed | 7.8%; 0 at every stage |
| Standard-cell area at the floorplan; utilization | 6,480 um2; 52.0% | at most 6,798 um2; 52 +/- 2% | 6,695 um2; 53.4% |
| Outline, pins, obstructions, supply pins | as release 1.0 | equal to release 1.0's abstract | equal |
| Hold buffers in all | 920 | at most 920 | 683 |
| Register-file windows; scan chains | pass | pass | pass; pass |
| Clock skew and slew | 16.1 ps, 33.0 ps | within the sign-off's bars | 19.2 ps, 41.6 ps |
| Throughput; loop latency; reset release to first block | 4.0; 34; 18 cycles | 4.0; 34; 19 cycles, at most 24 | 4.0; 34; 19 cycles by the specification's count (10 to 13 in the bench runs) |
| Cells; standard-cell power at TT; supply to plan per block | 48,905; 32.6 mW; about 59 mW | reported | 48,917; 34.2 mW; about 63 mW |
| Release 1.1's final DEFs | 89ad4bacb052, 18375a2ad8dd | unchanged | unchanged |

## Release 1.1

Release 1.1 keeps release 1.0's RTL, outline, pins, macro places and
abstract, and clocks the 18 register files ahead of the registers that
write them, on a branch of their own from the datapath's clock gate. Each
scan chain is ordered again after the clock tree by clock arrival and hold
margin. Most of release 1.0's hold buffers are gone. Release 1.1 is commit
eabbe37. `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it
(run `rel11`) gave `SIGNOFF PASS` for both configurations under the
release bars, with every own script passing, and rebuilt the layouts of
the checkout's runs `full11` (frozen) and `eco11` (ECO) byte for byte (see
`runs/release_1_1.rst`). The hold buffer, class and SLVT figures come
from `make timing-classes` on those runs' own parasitics. Figures that rest
on the register file's typical-only view are estimates.

| Figure | Target | Release 1.0, ECO (frozen) | Release 1.1, ECO (frozen) |
|---|---|---|---|
| Hold buffers on register-file inputs | at most a tenth of 1.0's | 1,812 (1,735) | 26 (23) |
| Hold buffers on scan inputs only | at most a quarter of 1.0's | 1,094 (531); 1,280 (677) with port registers' scan inputs | 210 (85), port registers' scan inputs included |
| Hold buffers in all | at most 1,300 (1,000) | 3,664 (2,821) | 920 (649) |
| Setup WNS at SS, `func` | no worse than 1.0's | +11.1 ps (+21.8 ps) | +12.5 ps (+22.9 ps) |
| Register-file read, setup at SS | reported | +68.0 ps (+89.3 ps) | +147.8 ps (+157.0 ps) |
| Register-file inputs, setup at SS | at least 0 | +176.8 ps (+205.8 ps) | +207.8 ps (+232.1 ps) |
| SLVT instances and share | no more than 1.0's, at most 28% | 4,764, 9.3% (6,118, 12.5%) | **6,091**, 12.5% (5,856, 12.5%), missed in the ECO layout |
| Cells | reported | 51,021 (48,751) | 48,905 (46,772) |
| Standard-cell power at TT, workload | reported | 32.5 mW (31.6 mW) | 32.6 mW (31.4 mW) |
| ECO changed share, banned instances | reported, 0 | 20.2%, 0 | 19.9%, 0 |
| Hold at SS and FF | slack >= 0 | +34.0 ps, +12.2 ps (+26.4 ps, +8.4 ps) | +38.3 ps, +14.0 ps (+25.5 ps, +9.8 ps) |
| Static IR drop | at most 2% per rail | 0.99% (0.99%) | 0.99% (0.99%) |
| Abstract against release 1.0 | unchanged | | unchanged (outline, 304 pins with their shapes, obstructions, supply pins) |

The ECO layout carries more SLVT cells than release 1.0's because the
unchanged ECO recipe's setup repair puts more cells back in SLVT after the
banned cells are swapped out. The miss stays listed in `signoff/pending`
with its cause (see `runs/release_1_1.rst`). The scan-only count follows
the rule of the timing record, under which a buffer that serves only a
port register's scan input counts as scan-only. Release 1.0's closing
record counted those under port registers, which gave its 1,094 and 531.

## Release 1.0

Release 1.0 is commit 17f5027. It hands off the kit-update ECO of the
frozen design. Both the frozen design and the ECO pass the whole sign-off
under the release bars (`SIGNOFF PASS`), and both are recorded in
`runs/signoff.csv`. The figures below come from the sign-off runs `full3`
(frozen) and `eco2` (ECO), and `make signoff SIGNOFF_FLAGS=--release` on a
clean clone of 17f5027 (run `rel1`, see `runs/release_1_0.rst`) rebuilt
both layouts byte for byte and gave every figure again. Figures that rest
on the register file's typical-only view are estimates.

| Target | Specification | Frozen (`full3`) | ECO, released (`eco2`) |
|---|---|---|---|
| Throughput | 4 symbols per cycle | 4.0 (bench `workload`) | same RTL |
| Loop latency | at most 40 cycles | 34 | 34 |
| Core setup at SS, 0.63 V, 100 C, OCV, 28 ps | slack >= 0 | +21.8 ps | +11.1 ps |
| Setup in scan shift at SS | slack >= 0 | +590.6 ps | +595.9 ps |
| Hold at SS and FF, 8 ps | slack >= 0 | +26.4 ps SS, +8.4 ps FF | +34.0 ps SS, +12.2 ps FF |
| Port budgets (376 ps in, 424 ps out, 1.25 ns AHB) | met | met | met |
| Clock skew and slew | within the sign-off's bars | 13.8 ps, 30.8 ps | 12.9 ps, 31.6 ps |
| Die area | at most 17,920 um2 | 17,917 um2 (151.85 x 117.99 um) | unchanged |
| Utilization at the floorplan | 52 +/- 2% of the core less the keep-out | 52.0% | outline kept |
| SLVT share | at most 28% of cells | 12.5% | 9.3% |
| Static IR drop | at most 2% per rail | 0.99% VDD, 0.89% VSS | 0.99% VDD, 0.89% VSS |
| Power at TT (workload), standard cells | estimate only | 31.6 mW | 32.5 mW |
| Power at TT, with the register files as the sign-off loads them | estimate only | 159.5 mW | 160.3 mW |
| DRC, LVS, routing | clean | clean | clean |
| Banned instances after the kit update | 0 | 3,635 | 0 |
| Changed instances | reported | | 20.2% of the frozen cells |
| Cells | about 52,000 placed | 48,751 (43,079 after synthesis) | 51,021 |
| Hand-off view check | pass | pass | pass |

The sign-off loads each register file with 7.1 mW, its typical view's
5.6 mW and the specification's 1.5 mW, so the IR drop is an upper bound and
the total power is not the block's figure for the chip's supply plan (see
the integration notes, Supply).

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off,
see `signoff help`), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and
Python 3. Set `FLOW_HOME` to the flow scripts' folder that holds the ASAP7
platform.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), the flow through detailed placement with its floorplan check and on through the clock tree, equivalence of the placed netlist with the RTL, the early sign-off run on the placed design, and the own checks (SLVT share, loop latency, the chain check and scan shift simulation on the reordered chains after the clock tree, four-state control check), each also shown to reject a bad input; for the 1.125 GHz grade, synthesis and placement on the updated kit with the area ceiling, no banned cell at any stage, equivalence of the placed netlist and the early sign-off run (`ci-fast`). CI leaves the grade's routing, clock tree, views and whole sign-off to `make signoff` |
| `make` | the layout to GDS, its pictures, the kit-update ECO, the 1.125 GHz grade, and the hand-off views of all three in `build/handoff`, `build/handoff_eco` and `build/handoff_fast` (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC per mode, manifest) |
| `make fast` | the 1.125 GHz grade alone, to GDS with its pictures and views (`make GRADE=fast flow-gds` runs the grade's flow stages) |
| `make signoff` | everything from a clean checkout to GDS, the ECO and the 1.125 GHz grade, then the three whole sign-off runs, the own scripts on every final layout, the hand-off view check, the register file clock window and the abstract comparison, each also shown to reject a bad input; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make fast-scripts` | the own scripts on the grade's final layout after its sign-off run in `build/signoff_runs/fast` |
| `make grade-study` | release 1.1's ECO layout timed at 0.888 ns on its own parasitics, failing endpoints by unit |
| `make fast-timing-classes` | the grade's slack by path class and hold buffers, beside release 1.1's ECO layout from an earlier `make timing-classes` |
| `make handoff-check` | reads both hand-off sets back as a top level would and compares pins, port timing, insertion delay, GDS and SPEF with the layout and the sign-off |
| `make timing-classes` | worst slack of both signed-off layouts by path class, from the sign-off runs' own parasitics, with the hold buffers by the endpoints that they serve and the release figures (`TIMING_BASELINE=` an earlier run's folder sets it beside) |
| `make macro-window` | every register file's clock arrival and window at SS and FF on both signed-off layouts, with each input's hold margin against its own writer |
| `make abstract-compare` | both hand-off abstracts against release 1.0's, rebuilt from commit 17f5027 by `make release-1-0-views` |
| `make bench` | every testbench run in Verilator and in the simulator |
| `make cases` | the test vectors, from the reference model |

Put `build/` wherever you like (a link to a cache folder works); `make`
rebuilds everything in it from the committed files.

## Documents

- [Specification](doc/specification.rst): function bit for bit, pipeline, clocks, resets, floorplan, power, speed grades.
- [Interface](doc/interface.rst): ports, register map, responses and ordering.
- [Integration notes](doc/integration.rst): views, the view check, pins, supply and IR budget, clocks, resets and scan for the top level.
- [Release notes](doc/release_notes.rst): what releases 1.2, 1.1 and 1.0 contain, which grade to instantiate, what a top level must reload, how to rebuild earlier releases, their sign-off and known limitations.
- [Verification](doc/verification.rst): the reference model and the testbench runs.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Runs](runs/runs.csv): one row per run, with a record for each that decided something.

## Status

The RTL is frozen at commit 0060539, and the outline at 151.85 x 117.99 um.
From there on an RTL change needs a reason from a report, a review or a
failing test, written in its commit, and a netlist that leaves 52 +/- 2%
utilization in the outline needs a new outline agreed with chip
integration.

Closed: the specification, the reference model, the full-size RTL
(`PHASES = 16`, 18 macros), the self-checking testbench (eleven runs, all
mutants caught, 99.5% of lines and 99.5% of branches covered in run
`full3`), the constraints for both modes, scan (eight chains, flushed by the
scan shift simulation), the flow to a routed GDS, the kit-update ECO (see
[eco/README.rst](eco/README.rst)), and the hand-off views at SS, TT and FF
with their manifest, which `make handoff-check` reads back.

Release 1.1 (commit eabbe37, clocking of the register files and the scan
order) is signed off under the release bars on a clean clone (run
`rel11`). Release 1.2 (commit 2991d52, the 1.125 GHz grade) is signed off
under the release bars on a clean clone standing beside the
specification's locked files (run `rel12`): `SIGNOFF PASS` for
`pincer_cpr`, `pincer_cpr_eco` and `pincer_cpr_fast`, with release 1.1's
two final DEFs unchanged (see `runs/release_1_2.rst`).

Open, each for the reason given:

- The ECO layout of release 1.1 holds 6,091 SLVT cells, over release 1.0's
  4,764, because the unchanged ECO recipe's setup repair puts more cells
  back in SLVT (listed in `signoff/pending` as `slvt_count_eco`).

- The DRC deck runs on the windows that the sign-off samples (39 of the
  die's 192 per draw), not on the whole die. Five draws on the ECO layout
  reached about half of the die (see `runs/drc_extra_draws.rst`).
- Timing and power through the register files rest on their typical-only
  Liberty view, which is all the kit ships, so they are estimates.
- The register files have no layout in the kit, so the GDS holds them as
  empty black boxes, and DRC and LVS see only their LEF pins.
- The sign-off's RTL check proves all but about 1,900 of the 22,501
  compare points (1,906 frozen, 1,903 ECO, in the derotation products),
  which it covers by 20,000 random cycles instead.
- No top-level flow has read the views yet. The view check stands in for
  it and compares them with the block's own flat timing.
