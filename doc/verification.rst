Pincer-CPR verification
=======================

The testbench ``pincer_cpr_tb`` checks ``pincer_cpr`` bit for bit against a
reference model written from the Pincer-CPR specification. The model in
``model/cpr_model.py`` works block by block, as the core does: one call is
one accepted block, and a configuration change between two calls is read by
the stages that the specification names in its Pipeline section. It needs
nothing beyond the Python 3 standard library.

The testbench does not run the model. ``model/gen_cases.py`` runs it and
writes three files per run into ``tests/cases/``: the commands of the run
(``NAME_cmd.hex``), the sample blocks (``NAME_in.hex``) and the expected
output blocks (``NAME_out.hex``). Each command line holds an operation and
its arguments, such as a stretch of blocks with a gap pattern, an idle gap,
an AHB-Lite write or read with its expected response, a reset, or a reset
swept across a transfer. The generator decides where every configuration
change lands, so the model and the bench agree on the block at which it
takes effect.

How the testbench works
-----------------------

``clk`` runs at ``+period_ns`` (0.941 ns unless given) and ``hclk`` at
2.5 ns, started 0.377 ns off the ``clk`` grid so that the two clocks drift
against each other. Every input changes 100 ps after the edge of its clock.
The bench contains the following parts:

* a block stream that sends sample blocks with no gaps, a fixed gap after
  each block, or pseudo-random gaps, and drives ``in_sample`` with junk
  while ``in_valid`` is low;
* a pipelined AHB-Lite master that runs transfers back to back and checks
  each response (OKAY or the two-cycle ERROR, wait states only where the
  register map allows them, read data under a mask or a tolerance);
* an output monitor that compares every block with ``out_valid`` high to the
  next expected block, and checks that ``out_valid`` stays low in
  ``rst_n`` and that the outputs hold while ``out_valid`` is low;
* a bus monitor that checks, on every ``hclk`` edge, that ``hrdata`` is
  zero outside the last cycle of a read, and that the slave answers OKAY
  with no wait state when no transfer is in progress or ``hresetn`` is low;
* a watchdog that fails the run when no command completes in 20 us.

A run ends with ``BENCH PASS`` or ``BENCH FAIL``. Each error is printed
with its time, and the first 30 are shown.

Configuration changes are made in a gap of ``in_valid``. The gap lasts 100
``clk`` cycles, and the bench then reads ``STATUS`` and requires
``cfg_busy`` low. Four back-to-back writes keep the transfers busy for about
14 ``hclk`` cycles (37 ``clk`` cycles), so the gap is nearly three times
the longest transfer, and the model applies the change at the first block
after the gap.

After ``rst_n`` the core takes its first block at a time that the bench
does not know, at most 24 ``clk`` cycles after ``rst_n`` rises. Where the
stream runs on through a core reset, the blocks after the reset begin with
48 zero blocks, and ``f_init`` is 0. Zero blocks give zero outputs, leave
the NCO at phase 0 and tie every lane, so their number changes nothing but
the count of leading zero outputs. The bench counts those outputs, finds
the first accepted block from the time of the first output (35 ``clk``
edges after the block was sent), checks the two against each other and
against the 24-cycle bound, and then compares every block exactly.

Runs
----

Every run passes the plusargs ``+test=NAME``. The table gives what each run
checks and the items of the design review that it covers (R1 to R16, and
S1 to S4 from the later reading).

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - 2,000 blocks at full rate with a small carrier offset. The throughput
       over the steady window of 1,920 blocks is printed as
       ``FIGURE symbols_per_cycle`` (4.000), and the run gives the activity
       for power. Every window bank wraps more than 60 times.
     - R4, R11
   * - ``pullin_pos``, ``pullin_neg``
     - Carrier offsets of +2,000 and -2,000 NCO units with ``KP`` 1024 and
       ``KI`` 512. ``FREQ_WORD`` is read exactly every 60 blocks, and the
       last read must lie within 464 units of the offset, the largest error
       of the model over the second half of the run.
     - R8, R11
   * - ``gaps``
     - The same 160 blocks with no gaps, a one-cycle gap after every block,
       random gaps of 1 to 40 cycles, and a 13-cycle gap after every block,
       each from a core reset, all with the same expected outputs. Every ring
       wraps five times.
     - R2, R4, S1
   * - ``resets``
     - ``rst_n`` alone at 16 ``clk`` cycles with the stream running through
       it, ``hresetn`` alone at 4 ``hclk`` cycles in mid-traffic with the
       core on the reset values, both together with the stream running,
       the first accepted block and the 24-cycle bound, and accesses in the
       first ``hclk`` cycle after each reset.
     - R1, R6, R7
   * - ``reset_sweep``
     - ``rst_n`` in each of 22 ``clk`` cycles from the address phase of a
       ``FREQ_INIT`` write, ``hresetn`` in each of 15 ``hclk`` cycles from
       the first of four back-to-back configuration writes, ``rst_n`` in
       each of 20 ``clk`` cycles of a ``FREQ_WORD`` read, and ``hresetn`` in
       each of 8 ``hclk`` cycles of one. Each sweep runs past the end of its
       transfer. After each reset the core must run on the whole expected
       configuration.
     - R1, R3, S2
   * - ``random_start``
     - Both resets at minimum length from a random state, the stream running
       through them, then ``rst_n`` alone in mid-traffic.
     - R1, R6
   * - ``config``
     - Back-to-back writes of all four configuration registers, twice, then
       ``loop_en`` low and high again, then single-field writes. The
       generator checks that reading the gains or ``f_init`` one block
       earlier or later than specified would change the outputs.
     - R3
   * - ``ahb``
     - Reset values of every register, ``INFO`` = ``PHASES``, writes to
       read-only registers, ERROR for unmapped and misaligned addresses and
       wrong sizes, back-to-back transfers around an ERROR, IDLE, BUSY,
       ``hsel`` low and ``hready`` low, status reads and ``SLIP_CLEAR`` while
       the core is held in reset, and wait states of status reads after
       writes.
     - R7
   * - ``slips``
     - Carrier at ``f_init`` with a constant phase of 6 steps (no slip,
       ``FREQ_WORD`` = ``f_init``), a phase parked on the lane 15 and
       lane 0 boundary (22 crossings, no slip), a 6-step phase step
       (exactly one slip), a 4-step phase step that moves the decision by
       exactly ``PHASES``/4 (one slip), and a ``SLIP_COUNT`` read right
       after a gain write and ``SLIP_CLEAR`` (0).
     - R5, R6, S3, S4
   * - ``fullscale``
     - Full-scale samples that saturate the mixer (123 symbols) and the
       derotation (308 symbols), with gaps in the second half.
     - R15

The ``random_start`` run needs a random initial state. In Verilator its
plusargs are ``+test=random_start +verilator+rand+reset+2 +verilator+seed+7``.
The make target below gives the simulator its own random start option for
that run.

Running the bench
-----------------

The bench runs from the project root. Both targets below run every
plusargs entry of ``design.json`` and print one line per run. The first
uses Verilator, as the sign-off does, and the second the team's simulator
(``tools/`` says which), in four states and with its own random start for
``random_start``:

.. code-block:: sh

   make -f tools/sim.mk bench-verilator
   make -f tools/sim.mk bench-sim BENCH_SEED=3

Logs go to ``build/tb/``. To run one case by hand after the Verilator
build:

.. code-block:: sh

   build/tb/verilator/Vpincer_cpr_tb +test=slips +period_ns=0.941

.. list-table::
   :header-rows: 1

   * - Step
     - Verilator
     - Team's simulator
   * - build
     - 20 s
     - included below
   * - all eleven runs
     - 0.3 s
     - 3.5 s
   * - longest run (``reset_sweep``)
     - 0.1 s
     - 0.7 s

Regenerating the cases
----------------------

Run ``python3 model/gen_cases.py`` (or ``make -f tools/sim.mk cases``)
after any change to the model, the signal generator or a run. Give run
names to write only those. The output is deterministic, and each file starts
with a line that names its generator. Never edit the files by hand. The
generator stops with an error when a run loses its point, for example when
the model no longer pulls in, the phase step no longer gives exactly one
slip, or the boundary run crosses fewer than 20 times.

The test signals come from ``model/cpr_signal.py``: 16QAM symbols at levels
±16 and ±48, raised-cosine pulses (roll-off 0.25) at four samples a
symbol, on a real carrier at a quarter of the sample rate plus an offset in
NCO units, with optional phase steps and Gaussian noise.

Loop gains
----------

With the reset gains (``KP`` 1024, ``KI`` 8) the model needs about 15,000
blocks to come within 500 units of a 2,000-unit offset, because the
integrator gains only ``KI`` per step of one test phase. The pull-in runs
therefore use ``KI`` 512, which settles within 300 blocks.

What is not covered
-------------------

* ``PHASES`` other than 16. The bench cannot override parameters, so the
  third minimum-search stage (R14) is checked only in the model.
* Saturation of the slip count at 65,535, which needs at least 16,384
  blocks of slips.
* A slip in the same cycle as a slip clear, because the bench cannot place
  the capture of the clear on a given block.
* The configuration that the core runs while ``hresetn`` and a transfer
  meet in mid-traffic. The sweep is made in a gap, so only the end state is
  compared.
* Configuration changes within the first 34 blocks after a core reset,
  where the specification leaves open whether the word at the NCO follows
  ``f_init``.
* Scan, and the four-state check that no control output is unknown after
  reset. Gate-level runs are made by the sign-off.
