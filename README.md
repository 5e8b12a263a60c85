# Pincer-CPR

Pincer-CPR is the carrier frequency and phase recovery slice of a 200G
coherent-lite receiver DSP. It takes sixteen 8-bit real IF samples per cycle
of a 1.0625 GHz clock, forms four analytic symbols, mixes them to baseband
with an NCO, picks the best of 16 test phases for every symbol over a
centered 128-symbol window, and returns four derotated 16QAM symbols per
cycle. A proportional-integral loop steers the NCO, and an AHB-Lite slave on
the 400 MHz fabric clock holds the loop settings. It is built flat in ASAP7
with 18 register-file macros.

![Routed layout](runs/img/routed.png)

The picture shows the routed design: the M9 and M8 supply straps over the
whole block, the pins on their edges (samples west, symbols east, AHB-Lite
north, scan south), and the keep-out at the southeast corner.

## Targets and results

The frozen design passes the whole sign-off (`SIGNOFF PASS`, run `full2`),
and so does its kit-update ECO on the updated kit (run `eco1`); both are
recorded in `runs/signoff.csv`, and `make signoff` repeats them from a clean
checkout. Figures that rest on the register file's typical-only view are
estimates.

| Target | Specification | Frozen (`full2`) | ECO (`eco1`) |
|---|---|---|---|
| Throughput | 4 symbols per cycle | 4.0 (bench `workload`) | same RTL |
| Loop latency | at most 40 cycles | 34 | 34 |
| Core setup at SS, 0.63 V, 100 C, OCV, 28 ps | slack >= 0 | +21.8 ps | +11.1 ps |
| Setup in scan shift at SS | slack >= 0 | +590.6 ps | +595.9 ps |
| Hold at SS and FF, 8 ps | slack >= 0 | +26.4 ps SS, +8.4 ps FF | +34.0 ps SS, +12.2 ps FF |
| Port budgets (376 ps in, 424 ps out, 1.25 ns AHB) | met | met | met |
| Clock skew and slew | within the sign-off's bars | 13.8 ps, 30.8 ps | 12.9 ps, 31.6 ps |
| Utilization at the floorplan | 52% of the core less the keep-out | 51.99% | outline kept |
| SLVT share | at most 28% of cells | 12.5% | 9.3% |
| Static IR drop | at most 2% per rail | 0.99% | 0.99% VDD, 0.89% VSS |
| Power at TT (workload) | estimate only | 159.5 mW | 160.3 mW |
| DRC, LVS, routing | clean | clean | clean |
| Banned instances after the kit update | 0 | 3,635 | 0 |
| Changed instances | reported | | 20.2% of the frozen cells |
| Cells | about 52,000 placed | 48,751 (43,097 after synthesis) | 51,021 |
| Outline | about 1.3:1 | 151.85 x 117.99 um | unchanged |

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off,
see `signoff help`), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and
Python 3. Set `FLOW_HOME` to the flow scripts' folder that holds the ASAP7
platform.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), the flow through detailed placement with its floorplan check, equivalence of the placed netlist with the RTL, the early sign-off run on the placed design, and the own checks (SLVT share, loop latency, scan shift simulation, four-state control check), each also shown to reject a bad input |
| `make` | the layout to GDS, its pictures, the kit-update ECO, and the hand-off views of both in `build/handoff` and `build/handoff_eco` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make signoff` | everything from a clean checkout to GDS and the ECO, then both whole sign-off runs and the own scripts on both final layouts |
| `make bench` | every testbench run in Verilator and in the simulator |
| `make cases` | the test vectors, from the reference model |

Put `build/` wherever you like (a link to a cache folder works); `make`
rebuilds everything in it from the committed files.

## Documents

- [Specification](doc/specification.rst): function bit for bit, pipeline, clocks, resets, floorplan, power.
- [Interface](doc/interface.rst): ports, register map, responses and ordering.
- [Integration notes](doc/integration.rst): views, pins, supply and IR budget, clocks, resets and scan for the top level.
- [Verification](doc/verification.rst): the reference model and the testbench runs.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Runs](runs/runs.csv): one row per run, with a record for each that decided something.

## Status

The RTL is frozen at commit 0060539. From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.

Closed: the specification, the reference model, the full-size RTL
(`PHASES = 16`, 18 macros), the self-checking testbench (eleven runs, all
mutants caught, 99.5% of lines and 98.9% of branches covered), the
constraints for both modes, scan (eight chains, flushed by the scan shift
simulation), and the flow to a routed GDS and hand-off views, which passes
the whole sign-off in both modes at every corner.

The kit-update ECO is closed too: the updated kit is derived by
`eco/kit_update.py`, the ECO stage is `flow/9_eco.tcl`, and its own sign-off
configuration is `signoff/pincer_cpr_eco.toml` (see
[eco/README.rst](eco/README.rst)).

Open: the hand-off views have not been read back by a top-level flow, the
DRC deck samples 39 of the die's 192 windows, and no TT timing model is
written (SS and FF are).
