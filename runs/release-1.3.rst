Release 1.3
===========

One ``make signoff`` ran on a clean checkout of commit ``1f8dfa8`` with an empty ``build/``, on four layout
threads, beside the folder of locked limits that sign-off's lock check compares. It started 4 h 12 min into the
session and took 2,856 s (05:32 to 06:20 UTC) from RTL to GDS, views, the whole sign-off run and the project's
own checks. This commit is release 1.3. No tag marks it. The block is not signed off, because two own checks
fail: the layer capacitance check, as in release 1.2, and the clock report's bound on the core tree's spread.

An earlier run of the same kind, on commit ``b70b3c9`` and started 2 h 50 min into the session, ended in SIGNOFF
FAIL on sign-off's clocks check (register clock pins at up to 271 ps at typical, output packer registers 0.586 ns
from the mean at ss), so that commit is not a release (record clock-tree-1).

Changes since release 1.2
-------------------------

- The clock stage places both trees itself, level by level from their sinks, instead of the tree builder
  (*Specification*, Clock trees, and record clock-tree-1). Every core register is six cells from the ``clk`` pin.
- The tree's nets carry a spacing rule of one free track, whose capacitance the technology set-up takes from the
  kit's rules and the clock stage's estimates use. The nets above the leaves are kept to met3 and met4.
- The clock report bounds the core tree and the clock power, and prints cells by level, leaf fanout, clock wire
  and the power split (*Verification plan*, Clock trees). ``make final`` draws the core tree.
- Output delays count from the clock's mean arrival, where they had counted from the reference pin's late
  arrival for setup and early arrival for hold (record outputs-1).
- Placement's setup margin is 0.15 ns, set again on the new tree's final slack.

Verdict
-------

Sign-off's summary line::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  clocks       16 of 16 items passed, 362 s
  PASS  drc          3 of 3 items passed, 1812 s
  SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_cycles=23376 bench_updates_per_cycle=1.752 synth_cells=27957 die_area_um2=7.3006e+06
    core_area_um2=7.1837e+06 cell_area_um2=4.6753e+05 wire_length_um=3.4959e+06 power_mw=126.47 period_ns=12.5
    setup_slack_ns=1.0145 hold_slack_ns=0.11502 timed_endpoints=38722 exceptions=4 excepted_endpoints=5380
    max_delays_ns=52.5

The run renewed ``runs/signoff.csv`` (``--record``). The summary of ``make signoff``::

  signoff: pass (SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
  check-scan-shift: pass
  check-xprop: pass
  check-clocks: fail
  check-layer-rc: fail
  check-stage-margins: pass
  check-views: pass
  compounder sign-off and own checks: 5 passed, 2 failed

Clock tree
----------

The clock report (``make check-clocks``) on this run's routed layout with sign-off's ss extraction, and for power
with sign-off's typical extraction and workload activity, against release 1.2's run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - bound
   * - core flops' mean clock arrival
     - 4.531 ns
     - 2.956 ns
     - at most 3.0 ns, met
   * - core flops' arrival spread
     - 0.498 ns (4.233 to 4.731)
     - 1.152 ns (2.325 to 3.477)
     - at most 0.5 ns, **missed**
   * - core tree levels at the register pins
     - 12 to 15, mean 13.12
     - 6, mean 6.00
     - at most 10, mean at most 9, met
   * - crossing registers, core against AXI
     - 0.031 ns
     - 0.011 ns
     - within 0.1 ns, met
   * - SRAM clock pin slew
     - 0.091 ns
     - 0.090 ns
     - at most 0.15 ns, met
   * - clock network power, workload at 80 MHz
     - 11.606 mW
     - 10.116 mW
     - at most 10.4 mW, met
   * - clock buffers and inverters
     - 1,228
     - 716
     - 
   * - clock wire, both trees, routed
     - 196.4 mm
     - 188.4 mm
     - 

The report's figures for this run::

  core tree by level, wire routed in the DEF
  level  cells   wire um  masters
  0        pin     511.7
  1          1     268.5  clkinv_16:1
  2          1    1868.9  clkinv_16:1
  3         15    8556.2  sdlclkp_4:11 clkinv_16:4
  4         32   17677.6  clkinv_8:21 clkbuf_16:11
  5        134   33520.4  clkbuf_8:48 clkbuf_4:46 clkbuf_16:24 sdlclkp_4:16
  6        539  124165.8  clkbuf_16:298 clkbuf_8:164 clkbuf_4:77
  leaf fanout  519 leaf cells, 1:15 2-4:48 5-9:67 10-19:252 20-29:137 30-39:0 40+:0, min 1 mean 13.4 max 24
  mW                  core       axi      both
  register pins      1.989     0.037     2.026
  wire               3.752     0.032     3.784
  tree cells         4.231     0.075     4.306
  total              9.972     0.144    10.116
  report_power clock group 10.116 mW, the split's total 10.116 mW, 0.000% apart

On the tree stage's placement estimates (the report on this run's ``build/cts`` layout, with every clock gate
taken as enabled for power) the same tree reads a mean of 2.671 ns, a spread of 0.913 ns, 214.9 mm of clock wire
and 20.53 mW as an upper bound, against 4.920 ns, 0.553 ns, 183.8 mm and 23.99 mW for release 1.2's tree.

The spread is missed after seven designs (record clock-tree-1). The latest registers hang off quad and branch
inverters whose loads lie on both sides of the accumulation banks, east of the band's centre (the latest, in
``u_accumulator``, at 3.477 ns behind a branch 745 um from its quad), and the grouping, which sees only the
sinks, runs their wire around the macros. The earliest are behind the large clock gates in the band's middle.
Slowing the early registers would take the mean over its bound. Sign-off's own clock figures: latency 3.156 ns
(4.409), skew 1.098 ns (0.474), port registers within 0.386 ns of the mean (0.200, bound 0.5) and clock pin slew
143 ps at typical (121 ps, bound 150).

.. image:: clock-tree.png
   :width: 600

The picture is drawn by ``make final`` (``make clock-tree-picture``) from this run's routed layout.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, func, ss
     - +1.3589 ns
     - +1.0145 ns
   * - hold, worst, ff
     - +0.11504 ns
     - +0.11502 ns
   * - power on the workload
     - 127.64 mW
     - 126.47 mW
   * - signal and clock wire
     - 3,499,600 um
     - 3,495,923 um
   * - placed cells
     - 44,745
     - 43,489
   * - cell area
     - 464,990 um2
     - 467,531 um2
   * - stage slacks: placement, clock tree, global route (margin below the final)
     - 1.158, 1.047, 1.194 ns (0.201, 0.312, 0.165)
     - 0.808, 0.842, 0.832 ns (0.207, 0.173, 0.183)
   * - layer capacitance, share within 15%
     - 81.6%
     - 81.0% (met1 +3.8%, met2 +2.3%, met3 -3.6%, met4 -8.8%)

Worst paths
-----------

From sign-off's reports of ``func``:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack
   * - setup, ss_100C_1v60
     - ``src_data[25]`` (input, 8.1 ns external delay)
     - ``u_source_port.main_data[25]``
     - +1.0145 ns
   * - hold, ff_n40C_1v95
     - ``s_axil_awaddr[5]`` (input)
     - ``u_axi_slave.awaddr_q[5]``
     - +0.1150 ns

The worst setup path is still the source port's input, whose budget counts from the core registers' mean clock
arrival. Its capture registers stand further from that mean than in release 1.2, so its slack fell by 0.344 ns.

Output delays
-------------

The layout tool's warning on output delays came from reading the constraints twice, and did not change a slack.
Sign-off's reports showed every output's setup and hold 5% of the mean clock arrival easier than the budgets ask,
because the timer took the reference pin's late arrival for setup and its early one for hold. The constraints now
add that share back (record outputs-1). In this run the worst output setup is ``src_ready`` at +2.195 ns and
``vox_data[25]`` at +4.108 ns at ss (views check).

Hand-off views
--------------

``make check-views`` passed: 262 LEF and Liberty pins, the netlist's worst setup and every port group's worst
setup within 0.4 ps of sign-off's, and every GDS label on its pin. The insertion delay that the Liberty views
carry (*Integration*, Clocks) at a 0.1 ns input slew:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, min to max (ns)
     - ``axi_clk``, min to max (ns)
   * - ss_100C_1v60
     - 1.816 to 2.912
     - 3.058 to 3.102
   * - tt_025C_1v80
     - 1.014 to 1.694
     - 1.676 to 1.701
   * - ff_n40C_1v95
     - 0.680 to 1.154
     - 1.113 to 1.130

CI
--

``.ci/run`` on a fresh clone of ``11b10a6`` (the record commit) with an empty ``HOME`` passed in 302 s
(``ci: 7 passed, 0 failed``).

Not run
-------

``signoff run --release`` was not run, because two own items are open (``signoff/pending``): the layer capacitance
target and the SRAM input slew, which the kit's view limits to 0.04 ns, a figure that no cell meets.
