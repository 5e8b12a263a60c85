Equivalence chain
=================

Run ``equiv13``: ``make equiv-chain``, ``make fast-equiv`` and ``make
equiv-cts-bad`` on the checkout at commit 2561842, on the layouts that the
flow rebuilt there (final DEFs 89ad4bacb052, 18375a2ad8dd and
b5d258278c9e), 8 threads. The release run ``rel13`` repeats every step on a
clean clone (run record "Release 1.3 sign-off").

Why
---

Until release 1.2 the flow proved only the placed netlist (``5_detail.v``)
equal to the RTL. The clock tree stage then restitches the scan chains,
and the routing and ECO stages add and resize cells, with no proof of what
they wrote. In run ``fast1`` (run record "The 1.125 GHz grade") the
restitch moved the input of an inverter that fed both a chain's
``scan_out`` and the derotation, so ``derotate.out_sym_i[7:0]`` read a scan
flop; only the sign-off's equivalence and workload runs on the final
netlist caught it. The sign-off's RTL check also proves only 4,901 to 4,933
of the 6,832 registers' next states against the RTL and covers the rest,
the derotation products, by 64 random runs of 20,000 cycles.

Steps
-----

Each step proves one netlist equal to the one before it, with ``scan_en``
held low and ``scan_out`` taken off both sides (the scan outputs are not in
the function). The RTL step leaves the registers free and takes the
synthesis stages as hints, as before. The later steps pair the registers
one to one by name, since no layout stage renames a register, and match
the cells structurally, the multipliers of the derotation among them; the
register files are compared at their pins. A step passes only when the
checker exits 0 with every compare point proven and none failed,
undecided, one-sided or skipped. A missing netlist, a crash, a time-out
(30 minutes) or no answer fails it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Step
     - Compare points
     - Proven
     - Failed, undecided
     - Time
   * - all three
     - RTL to placed (``5_detail.v``)
     - 2,037
     - 2,037
     - 0, 0
     - 39.6 s (grade 30.9 s)
   * - 1.0625 GHz
     - placed to clock tree (``6_cts.v``)
     - 29,361
     - 29,361
     - 0, 0
     - 3.1 s
   * - 1.0625 GHz
     - clock tree to routed (``final/pincer_cpr.v``)
     - 29,361
     - 29,361
     - 0, 0
     - 1.9 s
   * - ECO
     - frozen routed to ECO (``pincer_cpr_eco.v``)
     - 29,361
     - 29,361
     - 0, 0
     - 2.2 s
   * - 1.125 GHz
     - placed to clock tree
     - 29,361
     - 29,361
     - 0, 0
     - 3.5 s
   * - 1.125 GHz
     - clock tree to routed
     - 29,361
     - 29,361
     - 0, 0
     - 2.0 s

The RTL step's 2,037 points are the 99 outputs, 30 register inputs that
the checker keeps as points and the 1,908 register-file inputs, proven in
mode ``replace`` (every power-up of the netlist acts as some power-up of
the RTL), with the certificate accepted by the tool's proof checker. The netlist steps' 29,361 points are
the 99 outputs, 27,354 register input pins and the 1,908 register-file
inputs. The ECO layout's chain is the frozen layout's with one more step.
The whole chain of a configuration took under a
minute, and the three with the bad input under two.

What the chain covers that the sign-off's RTL check does not: the
1,899 (frozen), 1,907 (ECO) and 1,931 (grade) registers' next states that
the sign-off's RTL check leaves to random cycles are proven here, through
the RTL step and the paired netlist steps, on every netlist from placement
to the final one. What it does not cover: the synthesized netlist to the
placed netlist is proven only through the RTL step, which starts at the
placed netlist; glitches on clocks and resets are not looked for
(``control_rule`` is off, as in the flow's earlier run); the scan function
is left to the scan shift simulation, since ``scan_en`` is held low.

Bad input
---------

``tests/cases/equiv_bad/restitch_fault.py`` puts ``fast1``'s fault back
into a copy of a clock tree netlist: from each ``scan_out`` it walks back
through buffers and inverters to the chain's last flop, takes the first
such cell whose output also feeds the function, and moves its input to
the flop before the last, as a restitch that changed the chain's last flop
would. It stops with an error if no chain has such a cell. The grade's own
clock tree netlist no longer has one, since its chains end on flops whose
output the function reads directly, and ``fast1``'s netlist is not kept, so
the step uses the 1.0625 GHz clock tree netlist, which CI builds too. There
chain 0 ends on ``mixer.symbol[2].quadrature_sine[4]`` through the inverter
``_050031_``, whose output also feeds ``_051616_``::

    restitch_fault: scan_out[0]: INVx1_ASAP7_75t_R _050031_ now reads net4031
      (was _000699_, the output of \mixer.symbol[2].quadrature_sine[4]$_DFF_P_);
      its output _007799_ feeds 3 pins
    equiv: build/flow/5_detail.v to build/equiv_bad/6_cts_restitch_fault.v:
      29361 compare points, 11 failed, the others not counted (the checker
      stops at a difference), 0 skipped; verdict NOT-EQUIVALENT, exit 1, 3.9 s
    equiv: ... the bad input was refused: the designs differ at
      mixer.baseband[44]$_DFF_P_:data in frame 1; suspect cell _050031_
      (INVx1_ASAP7_75t_R)

The target passes only if the step fails with at least one difference and
the checker suspects the moved cell, and it also runs the summary on the
same report as a good step, which must fail.
