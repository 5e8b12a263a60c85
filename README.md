# Pincer-CPR

Pincer-CPR is the carrier frequency and phase recovery slice of a 200G
coherent-lite receiver DSP. It takes sixteen 8-bit real IF samples per cycle
of a 1.0625 GHz clock, forms four analytic symbols, mixes them to baseband
with an NCO, picks the best of 16 test phases for every symbol over a
centered 128-symbol window, and returns four derotated 16QAM symbols per
cycle. A proportional-integral loop steers the NCO, and an AHB-Lite slave on
the 400 MHz fabric clock holds the loop settings. It is built flat in ASAP7
with 18 register-file macros.

![Placed layout](runs/img/placed.png)

The picture shows the placed design (run `place_registered_response`):
window banks in rows along the north and south edges, the symbol delay
memories in the east strip, and the empty keep-out at the southeast corner.

## Targets and results

The design is **not signed off**. Figures come from the runs named; the
placed figures use ideal clocks and estimated wires.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 symbols per cycle | 4.0 | bench `workload` |
| Loop latency | at most 40 cycles | 34 | `make ci` (`check_latency.py`) |
| Core and fabric setup at SS with OCV | slack >= 0 | +17.4 ps (placed, ideal clocks) | flow at d5eba32 |
| Hold at SS and FF | slack >= 0 | not yet measured after the clock tree | |
| Utilization at the floorplan | 52% | 51.99% of the core less the keep-out | `place_registered_response` |
| SLVT share | at most 28% of cells | 22.7% (placed) | flow at d5eba32 |
| Static IR drop | at most 2% per rail | not yet measured | |
| Cells | about 52,000 placed | 45,180 after detailed placement, before the clock tree | flow at d5eba32 |
| Outline | about 1.3:1 | 151.6 x 117.5 um | flow at d5eba32 |

## Using the repository

You need the installed tools: the `signoff` command (the project's sign-off,
see `signoff help`), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD and
Python 3. Set `FLOW_HOME` to the flow scripts' folder that holds the ASAP7
platform.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants), the flow through detailed placement with its floorplan check, equivalence of the placed netlist with the RTL, the early sign-off run on the placed design, and the own checks (SLVT share, loop latency), each also shown to reject a bad input |
| `make` | the layout as far as the flow goes, and its picture |
| `make bench` | every testbench run in Verilator and in the simulator |
| `make cases` | the test vectors, from the reference model |

Put `build/` wherever you like (a link to a cache folder works); `make`
rebuilds everything in it from the committed files.

## Documents

- [Specification](doc/specification.rst): function bit for bit, pipeline, clocks, resets, floorplan, power.
- [Interface](doc/interface.rst): ports, register map, responses and ordering.
- [Verification](doc/verification.rst): the reference model and the testbench runs.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Runs](runs/runs.csv): one row per run, with a record for each that decided something.

## Status

Closed: the specification, the reference model, the full-size RTL
(`PHASES = 16`, 18 macros), the self-checking testbench (eleven runs, all
passing, mutants caught within the sign-off bars), the constraints for both
modes, and the flow through detailed placement with scan chains stitched,
which meets the core clock at SS with ideal clocks.

Open: the clock tree, routing, GDS, the whole sign-off run and the RTL
freeze, the hand-off views and the kit-update ECO. Open items stand in
`signoff/pending` and `tb/pending` where a check has been run and missed.
