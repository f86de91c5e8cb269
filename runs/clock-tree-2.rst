Clock tree, run clock-tree-2
============================

Release 1.5 takes the background value into its RTL, so the block is synthesized and placed again, and its core
tree is designed again to meet the clock report's spread bound of 0.5 ns (*Specification*, Balance of the core
tree). Every design below started from the same placement, the one that ``make place`` builds from commit
``ce45971``, the merge. Each ran the clock tree, route and ECO stages as the flow runs them, with the settings
that the list names, in a copy of the checkout with a build folder of its own. The tree stage's figures are
those that the clock stage prints on its own estimates. The routed figures are the clock report's on the ECO
stage's own extraction of its layout (``build/eco/slow.spef``, OpenROAD's extraction with the kit's max rules,
which sign-off's ss extraction also runs).

The plan's text was written after the first tree-stage trials of designs 8 to 10, whose results it cites.

The merge
---------

Commit ``ce45971`` applies the change's patches to ``rtl/``, ``tb/``, ``model/`` and ``checks/``. Sign-off's
``lock``, ``design`` and ``bench`` checks on it passed (``tb/`` equals the locked testbench), with 1.752 updates
per cycle on the workload. ``make mutants-background`` caught all thirteen mutants of the new logic on the merged
RTL::

  13_read_bit8       caught    6 of 12 runs fail, first test=regs: BENCH FAIL regs at 2107.2 ns: read of 0x01c
  run_mutants: 13 mutants, 13 caught, 0 survived, 0 not run

Designs
-------

7. Release 1.3's tree, unchanged, on the new placement, as a reference.
8. As 7, with groups of leaves and mid buffers kept off the macros and every driver off the macros and their
   halos.
9. As 8, with the balance after the tree at the tree stage: cells over the latest registers stepped up, early
   subtrees delayed from the top down into a 0.40 ns window. A first version counted each delay buffer at 0.15
   ns, while a ``clkbuf_2`` ahead of a ``clkinv_16`` gave 0.3 to 0.4 ns, and moved the window up with each pass
   (3.127 to 3.700 ns, mean 3.386 ns). It was rewritten to measure each subtree's gain after every round and to
   hold the window's top. Not routed, since its mean on the estimates was over the bound.
10. As 9, with the root inverter above the ``clk`` pin instead of at the band end of its channel. Routed to
    measure the estimates' error, although its mean on the estimates was 0.029 ns over the bound.
11. As 10, with two top inverters of up to eight loads and quads of up to four branches. This is the design of
    the flow.

.. list-table::
   :header-rows: 1

   * - design
     - tree stage, before balance (ns)
     - tree stage, balanced (ns)
     - routed, before the ECO stage's balance (ns)
     - routed, final (ns)
     - setup after the ECO stage (ns)
   * - 7
     - not printed
     - 
     - 
     - 2.175 to 3.918, spread 1.743, mean 3.236
     - +0.403, 15 slew violations left
   * - 8
     - 2.630 to 3.612, mean 3.015
     - 
     - 
     - 2.528 to 3.569, spread 1.041, mean 3.039
     - +1.149
   * - 9
     - 2.630 to 3.612, mean 3.015
     - 3.008 to 3.383, mean 3.198
     - not routed
     - 
     - 
   * - 10
     - 2.460 to 3.442, mean 2.846
     - 2.839 to 3.214, mean 3.029
     - 2.659 to 3.319, spread 0.660, mean 3.026
     - 3.032 to 3.436, spread 0.404, mean 3.238, after two balance rounds (stage stopped before its repair
       rounds ended)
     - 
   * - 11
     - 2.262 to 3.023, mean 2.725
     - 2.530 to 2.923, mean 2.728
     - 2.437 to 3.096, spread 0.659, mean 2.742
     - 2.656 to 3.094, spread 0.437, mean 2.842, after one balance round
     - +0.834

Design 8 took 0.70 ns off design 7's spread on this placement. Its latest register
(``g_normalizer[0].u_normalizer.remainder_2[9]``, 3.569 ns) sits east of the accumulation banks behind
``core_clock_quad_3`` (0.833 ns with its wire), a ``clkinv_8`` branch south of A1 and a ``clkbuf_4`` mid buffer
(0.637 ns), and its earliest (``u_bank_fetch5.bank_sample[2]``, 2.528 ns) behind a mid buffer with one leaf
of six registers. Its single top inverter drove 15 loads in 0.508 ns. Its ECO stage ended with 1,379 routing violations, which
were not looked into, since the design was not taken further.

Design 10 shows the estimates' error. On the estimates its balanced registers spread over 0.375 ns; routed, over
0.660 ns, with the mean within 0.003 ns. The ECO stage's balance brought them back to 0.404 ns, but each round
raised the mean, to 3.238 ns: buffers put ahead of quads on the extracted wires left the top net with lighter
loads and an estimated wire until it was routed again, so the next round's measurements were off, and the
latest register moved later by 0.18 ns in the first round. Design 11 starts 0.2 ns earlier at the top of the
window, which leaves the mean room for that.

Design 11's first balance round on extraction stepped up 45 cells, put in 24 delay buffers and took 9 out,
and left the spread within the window and its tolerance, so the second round did not run. Its registers are six
to eight cells from the pin (mean 6.86), and its crossing registers stand 0.038 ns apart at ss and 0.064 ns at
ff. The latest register (``u_reg_table.g_angle[4].weight[5]``, 3.094 ns) is behind a large gate with one
delay buffer, and the earliest (``u_sequencer.multiplicand[13]``, 2.656 ns) behind the sequencer's gate and a
``clkbuf_4`` leaf of three registers.

Its setup fell to +0.834 ns, on the register table's read path from ``u_reg_table.address[0]`` to
``u_reg_table.table_value_q[26]`` (launch clock 2.79 ns, capture 2.49 ns with the early derate), below
release 1.4's +1.010 ns. The ECO stage had balanced the tree after the route stage's repair and then repaired
setup only below 0, and six endpoints, all ``table_value_q`` bits, stood under 1.2 ns. The ECO stage's first
round now repairs setup to a margin of 1.2 ns (commit ``8e443f8``).

First whole run
---------------

``make signoff`` ran on commit ``8e443f8`` in the development build, with the ECO stage's setup margin raised.
The ECO stage ended at +1.237 ns of setup and +0.100 ns of hold at ff. Sign-off's checks passed up to LVS but
for one::

  FAIL  clocks       14 of 16 items passed, 729 s
          fail slew/func/tt_025C_1v80: 163.75 ps (at most 150), u_reg_table.g_angle[4].weight[5]$_DFFE_PN0P_/CLK; 23 of 7124 pins over

The run was stopped during DRC, and its record was not kept. The 23 pins hang from three ``clkbuf_16`` leaves
behind the angle gates (``core_clock_leaf_122``, ``_151`` and ``_97``, 12 to 24 registers each), whose driver
pins already reached 0.141 to 0.147 ns at typical, so the slew lies in their wire, not in their size. Every
leaf over 0.14 ns at typical passed 0.22 ns at ss on sign-off's extraction. This is the failing case of design
review B1. The ECO stage now splits a leaf whose register pins pass 0.21 ns at ss on its own extraction before
it balances the tree (commit ``93588a7``).

Three trials of the split ran the ECO stage alone on that run's route, in copies of the checkout:

.. list-table::
   :header-rows: 1

   * - split above, at ss
     - balance rounds
     - leaves split
     - routing violations at the end
     - worst register pin at ss
     - registers, ss (ns)
     - setup, hold (ns)
   * - 0.21 ns (commit ``93588a7``)
     - 2
     - 16, then 8
     - 2,011
     - not read
     - 2.733 to 3.111, mean 2.915
     - +1.257, +0.113
   * - 0.23 ns, one round
     - 1
     - 4
     - 0
     - 0.262 ns (``core_clock_leaf_122``, not split, its input at 0.280 ns after the balance)
     - 2.658 to 3.084, mean 2.845
     - +1.249, +0.100
   * - 0.23 ns (commit ``8ef00f4``)
     - 2
     - 4, then 4
     - 0
     - 0.224 ns
     - 2.650 to 3.080, mean 2.885
     - +1.281, +0.121

The split is judged after each round's balance as well, because the balance's buffers and stepped-up cells
change the leaves' input edges: ``core_clock_leaf_122`` was under 0.23 ns before the first round and at 0.262
ns after it. At 0.21 ns the 24 splits, 141 stepped-up cells and the first repair round's 1,373 changed cells
crowded the register table's area (x of 2,020 to 2,190 um), where the detailed router ended each later round
with 1,700 to 2,000 violations. A whole sign-off run of commit ``93588a7``'s layout was started and stopped
after it failed routing (1,502 shorts) and LVS; its clocks check passed. The third trial is the layout of the
second whole run below. The register pin slews by leaf in this record, at tt on sign-off's parasitics and at ss
on sign-off's or the ECO stage's, were read with a scratch session of the timer that was not kept.

Second whole run
----------------

``make signoff`` on commit ``8ef00f4``, in the development build, took 3,533 s from the ECO stage's result to the
last own check. Its ECO stage is the third trial above: the trial ran in a copy of the checkout whose flow and
tool scripts equal the commit's, and the build took its result by the stage's digest, so the stage did not run
again. Sign-off passed and renewed ``runs/signoff.csv``::

  SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - this run
     - bound
   * - core registers' mean clock arrival, ss
     - 2.960 ns
     - 2.885 ns
     - at most 3.0 ns
   * - core registers' arrival spread, ss
     - 1.203 ns
     - 0.430 ns (2.650 to 3.080 ns)
     - at most 0.5 ns
   * - core tree levels at the registers
     - 6, mean 6.00
     - 6 to 9, mean 7.29
     - at most 10, mean at most 9
   * - crossing registers, ss and ff
     - 0.028 ns, 0.089 ns
     - 0.043 ns, 0.063 ns
     - within 0.1 ns
   * - SRAM clock pin slew, ss
     - 0.090 ns
     - 0.091 ns
     - at most 0.15 ns
   * - clock network power, workload at 80 MHz
     - 10.146 mW
     - **10.648 mW** (missed)
     - at most 10.4 mW
   * - sign-off's clock skew and port skew
     - not recorded
     - 0.409 ns, 0.160 ns
     - 
   * - setup, ss; hold, ff
     - +1.010 ns, +0.115 ns
     - +1.282 ns, +0.121 ns
     - at least 0
   * - power on the workload
     - 126.7 mW
     - 127.0 mW
     - 
   * - wire, placed cells
     - 3.566 m, 43,955
     - 3.522 m, 43,222
     - 
   * - stage margins: placement, clock tree, global route against the final
     - 0.207, 0.173, 0.183 ns below (release 1.3)
     - **0.717**, 0.215, **0.817 ns below** (missed, bound 0.4 ns)
     - 

The project's own checks: scan shift, the four-state reset run and the views pass. Three fail:

- The clock report's power bound: 10.648 mW against 10.4 mW, as design review B2 foretold. The tree cells take
  4.878 mW against release 1.4's 4.231 mW, the register pins and the wire as before (1.995 and 3.644 mW). The
  cells over the latest registers that stepped up (48 at the tree stage, 91 in the ECO stage), the split leaves
  and the delay buffers add that power. Not yet tried: a step-up only where it gains more than a few ps.
- The stage margins. Placement and global route report +0.715 ns before their margins, while the final is
  +1.282 ns, since the ECO stage now repairs setup to 1.2 ns. The stages' margins were set for release 1.3's
  final slack and now need setting again, with the earlier stages' repair brought nearer the final target.
- The layer capacitance, as before (79.2% within 15%, met4 -10.1%), which stays in ``signoff/pending``.

Not tried: grouping that weighs the detour round a macro for the branch and quad levels, whose groups still span
macros; a window placed for the source port's capture registers.
