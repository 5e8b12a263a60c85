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
an AHB-Lite write or read with its expected response, a reset, a reset
swept across a transfer, or a table of the word and slip count after each
block of a stretch. The generator decides where every configuration
change lands, so the model and the bench agree on the block at which it
takes effect.

How the testbench works
-----------------------

``clk`` runs at ``+period_ns`` (0.941 ns unless given) and ``hclk`` at
2.5 ns, started 0.377 ns off the ``clk`` grid so that the two clocks drift
against each other. Every input changes 100 ps after the edge of its clock,
except late write data (see below). The bench contains the following parts:

* a block stream that sends sample blocks with no gaps, a fixed gap after
  each block, or pseudo-random gaps, and drives ``in_sample`` with junk
  while ``in_valid`` is low;
* a pipelined AHB-Lite master that runs transfers back to back and checks
  each response (OKAY or the two-cycle ERROR, wait states only where the
  register map allows them and 4 to 24 of them for a status read, read
  data under a mask or a tolerance);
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

Write data is normally driven 100 ps into the data phase. A write marked as
late drives the inverse of its data first and the data itself 1.8 ns after
the edge, past the falling edge of ``hclk``. A register that took
``hwdata`` before the end of the data phase would then store the inverse,
which the read-back shows. This is a check of function only, because the
port budget has the request arrive within 1.25 ns.

Status reads in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most status reads are made in a gap, where the word and the slip count stand
still and the expected value is exact. The ``slips`` run also makes 24
status reads back to back while a gapless stream runs, to show that a read
returns what the core held when its request arrived. For that stretch the
generator lists ``FREQ_WORD`` and ``SLIP_COUNT`` after every block, and the
bench counts the accepted blocks itself (the stages advance two ``clk``
edges after a valid block is driven).

A read passes when its value is in the list between the block count at its
address phase and the count two ``hclk`` edges before the read completes.
The acknowledge of the capture crosses a two-flop synchronizer and the
response comes from a register, so the capture comes at least three
``hclk`` edges before completion, and the window keeps one edge of margin.
The bench also works out, for each read, whether a capture in the last two
cycles would have returned a value outside the window. It prints how many
reads of the stretch would tell such a late capture, and fails when none
would. At 0.941 ns 10 of the 24 reads tell it, and from 4 to 11 at periods
from 0.90 to 1.10 ns.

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
       ``loop_en`` low and high again, then single-field writes, the last of
       them ``KI`` = 0x0420, so that bit 10 acts in the closed loop. The
       generator checks that reading the gains or ``f_init`` one block
       earlier or later than specified would change the outputs.
     - R3
   * - ``ahb``
     - Reset values of every register, ``INFO`` = ``PHASES``, writes to
       read-only registers, and walking ones, walking zeros and four random
       values through ``FREQ_INIT``, ``KP``, ``KI`` and ``CTRL``, each read
       in the write's data phase and again from the register. Then late
       write data into every configuration register, ERROR for unmapped and
       misaligned addresses and wrong sizes, back-to-back transfers around
       an ERROR, IDLE, BUSY, ``hsel`` low and ``hready`` low, status reads
       and ``SLIP_CLEAR`` while the core is held in reset, and wait states
       of status reads after writes, the longest behind four configuration
       writes and a ``SLIP_CLEAR``.
     - R3, R7
   * - ``slips``
     - Carrier at ``f_init`` with a constant phase of 6 steps (no slip,
       ``FREQ_WORD`` = ``f_init``), a phase parked on the lane 15 and
       lane 0 boundary (22 crossings, no slip), a 6-step phase step
       (exactly one slip), a 4-step phase step that moves the decision by
       exactly ``PHASES``/4 (one slip), and a ``SLIP_COUNT`` read right
       after a gain write and ``SLIP_CLEAR`` (0). Last, 24 back-to-back
       status reads in mid-traffic, with the carrier 60,000 units off
       ``f_init`` so that the word changes at 336 of 480 blocks and 116
       slips are counted.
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
     - 3.7 s
   * - longest run
     - 0.1 s (``reset_sweep``)
     - 0.7 to 0.9 s (``workload`` or ``reset_sweep``)

Each run prints the range of wait states of its status reads. Over all
runs they lie between 4 and 15.

Four-state reset check
----------------------

``tb/xcheck_tb.sv`` is a short simulation of its own, outside the sign-off
bench, run on the team's simulator in four states. It starts with every
register, memory and input unknown except the clocks, ``scan_en`` and
``test_mode``, and first checks that the design really is unknown then. It
asserts ``rst_n`` and ``hresetn`` together with the inputs still unknown and
holds them for their minimum lengths (16 ``clk`` and 4 ``hclk`` cycles). A
stream of known random blocks with random gaps starts four cycles before
``rst_n`` rises and runs through its release. Over the fabric port the
check polls ``STATUS`` until ``core_ready``, reads and writes registers,
provokes an ERROR, and reads ``FREQ_WORD`` and ``SLIP_COUNT`` during and
after the stream.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Checked on every edge from
     - Signals that must be known
   * - third ``clk`` edge of ``rst_n``
     - ``out_valid``, ``scan_out``, and ``out_sym_i`` and ``out_sym_q``
       whenever ``out_valid`` is high
   * - third ``hclk`` edge of ``hresetn``
     - ``hreadyout``, ``hresp``, ``hrdata``
   * - ``rst_n`` rising
     - core reset and run, accept, the input register's valid, the block
       count, the ring pointer, the pipeline flags, the core side of both
       handshakes, the unwrap's start flag, the slip count and the word at
       the NCO
   * - ``hresetn`` rising
     - the slave's data-phase state and write flags, the configuration
       registers, the hclk side of both handshakes and the synchronized
       core state

Run it from the project root. The target fails unless the simulation ends
with ``XCHECK PASS``, and the log goes to ``build/xcheck/``:

.. code-block:: sh

   make -f tools/sim.mk xcheck

On the RTL it checks 195 ``clk`` and 72 ``hclk`` edges and sees 38 blocks
leave, with no unknown value. To see it fail, point ``XCHECK_RTL`` at a copy
of the RTL with one reset removed. With the clear of ``word_valid`` taken out
of ``cpr_input`` (the flag that lets an accepted block raise ``out_valid``)
it reports the following and the target fails:

.. code-block:: text

   ERROR 18.369 ns xcheck: pipeline flags mix 0, distance 0, full 0, decision 0, word x
   ERROR 31.557 ns xcheck: out_valid unknown
   xcheck: 195 clk and 72 hclk edges checked, 38 blocks out, 87 errors
   xcheck FAIL (build/xcheck_bad/xcheck.log)

Mutants and coverage
--------------------

The sign-off command draws the mutants and measures coverage over all
eleven runs. The figures below come from ``signoff run
signoff/pincer_cpr.toml --only lock,design,bench,mutants`` and ``--only
coverage`` on the cases of this revision.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - mutants over all modules
     - 30 of 30 caught
     - 26 of 30
   * - mutants in control logic
     - 20 of 20 caught
     - 14 of 20
   * - lines
     - 99.5% (428 of 430)
     - 90%
   * - branches
     - 98.9% (188 of 190)
     - 90%

Three mutants survived earlier drawings. Each now has a test that catches
it:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Change
     - Caught by
   * - 23
     - bit 10 of ``KI`` stuck at 0 on the read path of ``cpr_ahb_regs``
     - ``ahb`` (walking ones), ``config`` (``KI`` read back as 0x0420)
   * - 99
     - the capture enable of the status holding register inverted, so that
       the register follows the core and the read returns a later value
     - ``slips`` (status reads in mid-traffic)
   * - 14
     - ``hclk`` inverted at the clock gate of ``FREQ_INIT``, so that the
       register takes ``hwdata`` at the falling edge
     - ``ahb`` (late write data)

The two coverage points that no run reaches are the saturation of the slip
count and the reset synchronizer's bypass in scan shift, both listed below.

Regenerating the cases
----------------------

Run ``python3 model/gen_cases.py`` (or ``make -f tools/sim.mk cases``)
after any change to the model, the signal generator or a run. Give run
names to write only those. The output is deterministic, and each file starts
with a line that names its generator. Never edit the files by hand. The
generator stops with an error when a run loses its point, for example when
the model no longer pulls in, the phase step no longer gives exactly one
slip, the boundary run crosses fewer than 20 times, or the word changes at
fewer than half the blocks of the mid-traffic status reads or fewer than
20 slips are counted there.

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
  blocks of slips and, at the highest slip rate of the test signals (116
  in 480 blocks), about 270,000 blocks. It is the one line and branch of
  ``cpr_unwrap`` that coverage misses.
* ``test_mode`` high, which the testbench holds low. The scan shift
  simulation of the placed netlist runs with it high.
* A slip in the same cycle as a slip clear, because the bench cannot place
  the capture of the clear on a given block.
* The configuration that the core runs while ``hresetn`` and a transfer
  meet in mid-traffic. The sweep is made in a gap, so only the end state is
  compared.
* Configuration changes within the first 34 blocks after a core reset.
  The specification says that the word at the NCO follows the captured
  ``f_init`` until the first word arrives from the loop filter, but the
  model refuses such changes, so no run makes one.
* The exact block at which a status read in mid-traffic captures its
  value. The bench accepts any block within the window described above.
* Capture mode of scan. Gate-level runs of the testbench are made by the
  sign-off.
* A reset of one domain alone from an unknown state. The four-state check
  starts from both resets together.

Scan shift simulation
---------------------

The scan shift test shifts a pseudo-random pattern through every scan chain
of a placed or routed netlist and checks that each ``scan_out`` shows it
again after the chain's length. You run it with ``make scan-shift``, which
reads ``build/flow/5_detail.v`` unless ``NETLIST`` names another netlist,
and keeps its files in ``build/scan/run``. It takes about five seconds.
The chains are ordered again after the clock tree, so CI runs it on the
clock tree stage's netlist (``build/flow/6_cts.v``), and ``make signoff``
on both final netlists.

``scripts/scan_shift.py`` first traces the chains in the netlist. It starts
at ``scan_in[i]``, follows the net through buffers and inverters to the one
scan input that it reaches, continues from that flop's output and stops at
``scan_out[i]``. Every stage inverts, because the PDK's scan flop has only
``QN``, and inverters on the path count as well. The trace therefore gives
each chain's length and polarity, and the clock port behind every flop. A
chain fails here when it forks, loops, stops short, ends on another chain's
output, mixes ``clk`` and ``hclk``, or ends on the first stage of a
synchronizer. The test also fails when a scan flop is on no chain.

The testbench ``scan_shift_tb`` then runs the netlist from X with the PDK's
cell models and the register file model, with timing checks off. It holds
``scan_en`` and ``test_mode`` high, runs both clocks in phase at the 10 ns
shift period and drives each chain from its own 16-bit LFSR. It shifts for
the longest chain plus 256 edges. From edge L on, where L is the chain's
length, each ``scan_out`` must equal the bit that entered L edges earlier,
inverted where the chain inverts. An unknown value counts as wrong.

The PDK provides RVT models only, so the script wraps them under the LVT
and SLVT names in the build folder. Each register's wrapper adds 20 ps
from clock to output, because a zero-delay run can otherwise let a flop on
a deeper clock branch take its neighbour's new value in the same edge.

.. list-table:: Chains of the clock tree stage's netlist (flow at eabbe37)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverting
     - Result
   * - 0 to 5
     - ``clk``
     - 951 each
     - yes
     - pass
   * - 6
     - ``clk``
     - 950
     - no
     - pass
   * - 7
     - ``hclk``
     - 173
     - yes
     - pass

The two flops of the core reset synchronizer have an asynchronous clear,
so they have no scan twin and are on no chain.

To see the test fail, run ``make scan-shift-bad``. It damages a copy of the
netlist in the middle of chain 0 and must fail. With ``SCAN_BREAK=si`` (the
default), one scan input is cut and tied low, which the trace reports. With
``SCAN_BREAK=enable``, one scan enable is tied low instead, which only the
simulation can see. CI runs the second, on the clock tree stage's netlist.

Equivalence of the netlists
---------------------------

The function of every netlist that the flow writes is proven, not
simulated: the placed netlist against the RTL, and each later netlist (the
clock tree netlist with the reordered chains, the routed netlist and the
ECO netlist) against the one before it, with ``scan_en`` held low. Every
compare point is proven in each step; the run record "Equivalence chain"
gives the counts, and ``make equiv-cts-bad`` shows the clock tree step
refusing a scan restitch that moves a buffer shared with the function.
CI proves the chain up to the clock tree netlist, the last that its flow
writes; ``make signoff`` proves it to the final netlist of all three
configurations.
