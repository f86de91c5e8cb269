Release 1.1
===========

One ``make signoff`` ran on a clean checkout of commit ``7abaedb`` with an empty ``build/``, on four layout
threads, beside the folder of locked limits that sign-off's lock check compares. It took 2,498 s
(19:07 to 19:49 UTC) from RTL to GDS, views, the whole sign-off run and the project's own checks. This
commit is release 1.1. The block is not signed off, because the layer capacitance check fails.

An earlier ``make signoff`` of the same commit ran from a clean checkout in a folder without the locked limits
(2,695 s, 18:21 to 19:06 UTC). Its lock check was not applicable and every other figure below was the same. Its
routed DEF had the same SHA-256 as that of run closure-3, so the flow repeats exactly at four threads.

Changes since release 1.0
-------------------------

- Nets whose pins span 100 um or more route on met2 to met4 (record correlation-4).
- The source, voxel and AXI4-Lite pins stand in a stated order (record pins-1), which the floorplan check holds.
- Each SRAM clock pin has a ``clkbuf_8`` of its own beside it, and the technology set-up's copy of the SRAM view
  holds the clock pins to 0.15 ns like the other inputs (record sram-clock).
- Placement's setup margin is -0.2 ns (record correlation-4).

Verdict
-------

Sign-off's summary line::

  SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_cycles=23376 bench_updates_per_cycle=1.752 synth_cells=27957 die_area_um2=7.3006e+06
    core_area_um2=7.1837e+06 cell_area_um2=4.6499e+05 wire_length_um=3.4996e+06 power_mw=127.64 period_ns=12.5
    setup_slack_ns=1.3589 hold_slack_ns=0.11504 timed_endpoints=38722 exceptions=4 excepted_endpoints=5380
    max_delays_ns=52.5

The run renewed ``runs/signoff.csv`` (``--record``), which the commit of this record holds. The summary of
``make signoff``::

  signoff: pass (SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
  check-scan-shift: pass
  check-xprop: pass
  check-clocks: pass
  check-layer-rc: fail
  check-stage-margins: pass
  compounder sign-off and own checks: 5 passed, 1 failed

Equivalence
-----------

Sign-off's equivalence check proved the final netlist equal to the synthesized netlist in full: 107 outputs,
7,116 registers' next states, clocks and resets, and 590 macro inputs, with ``scan_en`` held at 0 and the scan
outputs left out. Its RTL check proved the final netlist against the RTL in every output, clock, reset and
macro input, and in 6,991 of 7,116 registers' next states. The other 125 compare points, the results of lane 0's
linear interpolations, rest on simulation alone: 64 random runs of 20,000 cycles found no difference. The
project's own equivalence run (``make equivalence``, in CI) proves the placed netlist equal to the RTL in full,
with ``scan_en`` held at 0. It was not run on the final netlist.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, routed netlist
     - pass: 7,114 scan flops in 9 chains, every bit out as shifted in
   * - four-state run
     - pass: 2,148 core cycles, no control output unknown after reset
   * - clock trees at the crossing, ss, sign-off's extraction
     - pass: 82 core and 89 AXI crossing registers at 4.661 and 4.630 ns, 0.031 ns apart (bound 0.1 ns)
   * - worst SRAM input slew, ss (printed by the clock report)
     - 0.091 ns on a clock pin (``u_src_bank5.u_macro/clk1``), 0.144 ns on the others
       (``u_src_bank4.u_macro/addr1[1]``)
   * - layer capacitance of the estimate on global routes
     - fail: met1 +6.0%, met2 +4.0%, met3 -2.4%, met4 -8.6%, all -2.0%; 81.6% of 10,938 nets within 15%
   * - stage margins against sign-off's +1.359 ns
     - pass: placement 1.158, clock tree 1.047, global route 1.194 ns, 0.17 to 0.31 ns below

Worst paths
-----------

From sign-off's reports of ``func``:

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack
     - largest contributors
     - limited by
   * - setup, ss_100C_1v60
     - ``src_data[45]`` (input, 8.1 ns external delay)
     - ``u_source_port.main_data[45]``
     - +1.359 ns
     - input buffer ``buf_2`` 0.41 ns, ``a22o_1`` 0.54 ns, a repair ``buf_6`` 0.29 ns
     - the source port's budget, counted from the core registers' mean clock arrival (4.53 ns)
   * - hold, ff_n40C_1v95
     - ``g_lane[1].u_interp_lane.frac_z[6]``
     - ``g_lane[1].u_interp_lane.frac_z[16]``
     - +0.115 ns
     - clock-to-output 0.20 ns, no logic between the flops
     - the clock skew between the two flops, 0.20 ns less 0.13 ns of common path

Hand-off views
--------------

``make views`` wrote every view. They were not loaded again from ``build/views`` alone for this release. The pin
spans in the LEF match run pins-1, and the insertion delays of the Liberty views at 0.1 ns input slew are in the
integration notes.

Not run
-------

``signoff run --release`` was not run, because two own items are open (``signoff/pending``).
