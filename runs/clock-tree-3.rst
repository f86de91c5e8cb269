Clock tree, run clock-tree-3
============================

The second whole run of record clock-tree-2 (commit ``8ef00f4``) met the spread bound but missed the clock
report's power bound (10.648 mW against 10.4 mW) and the stage margins (placement and global route 0.717 and
0.817 ns below the final, bound 0.4 ns). This record gives the causes and the two designs that followed. Both
started from that run's placement and ran the clock tree, route and ECO stages as the flow runs them, in a copy
of the checkout with a build folder of its own. Their clock power was read with the clock report on the ECO
layout, with a typical extraction of its DEF by ``checks/layer_rc.py --extract nom`` and the workload activity of
``8ef00f4``'s sign-off run. On ``8ef00f4``'s own layout that reading gave 10.648 mW, equal to sign-off's.

Clock power
-----------

Sign-off's power report of ``8ef00f4`` (``power/instances.tsv``) gives the tree cells by master at typical:

.. list-table::
   :header-rows: 1

   * - master
     - cells
     - internal power per cell (uW)
     - total with switching (mW)
   * - ``clkbuf_16``
     - 461
     - 6.46
     - 7.176
   * - ``clkbuf_8``
     - 126
     - 4.72
     - 1.448
   * - ``clkbuf_4``
     - 79
     - 3.23
     - 0.563
   * - ``clkbuf_2``
     - 43
     - 1.46
     - 0.155

Release 1.4's tree had 333 ``clkbuf_16``. The step-ups over the latest registers (48 at the tree stage, 91 in
the ECO stage) took every cell over registers within 0.25 ns of the latest that gained 5 ps, while only the
subtrees of the latest registers move the spread. A scratch session on ``8ef00f4``'s ECO layout and its own
extraction (not kept) stepped every tree cell down from the leaves up while its latest register stayed at or
before the latest and its loads' slew at ss stayed within a bound at clock pins and 0.30 ns at other tree inputs.
With 0.20 ns at clock pins it stepped down 118 cells, about 0.20 mW of internal power, and with 0.22 ns 208
cells (148 of them ``clkbuf_16`` leaves), about 0.36 mW, with the latest register at 3.075 ns against 3.082 ns
and the mean at 2.933 ns against 2.887 ns. No leaf over 0.14 ns at typical met 0.22 ns at ss in clock-tree-2.

Stage margins
-------------

Placement repairs no setup, and its worst path is ``u_accumulator.acc_wr_data[49]`` at synthesis sizes
(+0.715 ns). Global routing read +1.233 ns, and its ``repair_design`` buffered the reset nets and left the
recovery path from ``u_reg_table.reset_delay[3]`` to ``u_loader.bank_wr_en[1]/RESET_B`` at +0.715 ns, which the
route stage's repair to 0.25 ns left as it was. The ECO stage repaired it on extraction, with its margin of 1.2
ns, and the final was +1.282 ns.

Designs
-------

12. Cells step up only within 0.05 ns of the latest register. Every other cell then steps down its ladder while
    its latest register stays at or before the top and its loads' slew stays within 0.20 ns at clock pins and
    0.30 ns at other tree inputs on the tree stage's estimates, and 0.22 ns and 0.30 ns on the ECO stage's
    extraction. The ECO stage's first balance round always runs. The route stage repairs setup to 1.2 ns.
13. As 12, with step-ups within 0.25 ns of the latest, as in clock-tree-2.

A third design took the delay buffers off the latest register's way in the ECO stage before the step-ups. It
took none out in its first balance round, where it equalled design 12, and was stopped there. Its code was not
kept.

.. list-table::
   :header-rows: 1

   * - figure
     - clock-tree-2, ``8ef00f4``
     - design 12
     - design 13
   * - tree stage: cells stepped up, down
     - 48, none
     - 4, 18
     - 48, 47
   * - tree stage, balanced (ns)
     - 2.530 to 2.923, mean 2.728
     - 2.589 to 2.959, mean 2.809
     - 2.533 to 2.911, mean 2.737
   * - ECO stage's balance rounds: stepped up, down
     - 45 and 46, none
     - 3 and 2, 124 and 9
     - 88 and 191, 203 and 190
   * - routed, final (ns)
     - 2.650 to 3.080, spread 0.430, mean 2.885
     - 2.661 to 3.068, spread 0.407, mean 2.860
     - 2.640 to 3.019, spread 0.378, mean 2.810
   * - leaves over 0.23 ns at ss after the rounds
     - 0
     - 0
     - 1
   * - clock power at typical (mW)
     - 10.648
     - 9.514
     - 9.548
   * - tree cells, wire (mW)
     - 4.878, 3.644
     - 3.756, 3.630
     - 3.791, 3.632
   * - levels at register pins, mean
     - 6 to 9, 7.29
     - 6 to 8, 6.68
     - 6 to 9, 6.46
   * - crossing, ss and ff (ns)
     - 0.043, 0.063
     - 0.072, 0.056
     - 0.015, 0.077
   * - stage slack before margins: placement, tree, global route (ns)
     - 0.715, 1.417, 0.715
     - 0.715, 1.548, 1.701
     - 0.715, 1.435, 1.568
   * - setup, hold after the ECO stage (ns)
     - +1.281, +0.121
     - +1.752, +0.090
     - +1.567, +0.119

Design 13's step-ups within 0.25 ns were mostly taken back by the step-down (191 up and 190 down in its second
round), and it left a leaf over the split's 0.23 ns after the ECO stage's last round. Design 12 is the flow's,
commit ``d941e38``. Its final worst setup path is the source port's input (``u_source_port.main_data[28]``,
+1.752 ns), and the recovery paths stand at +2.84 ns.

The stage margins were set from design 12's figures, each at the stage's slack less the final plus 0.2 ns:
placement -0.85 ns, tree 0.0 ns and global route 0.15 ns, which put each stage 0.19 to 0.21 ns under the final
of 1.752 ns. The tree stage's repair keeps its 0.35 ns.

Design 12's latest register (``u_sequencer.next_fp_low[23]``, 3.068 ns) is still reached through a delay buffer
that the first balance round put ahead of its clock gate (``clock_balance_12``, 0.33 ns). The stage that took
such buffers out was stopped before the round in which this one stood on the latest register's way.
