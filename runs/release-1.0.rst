Release 1.0
===========

One ``make signoff`` ran on a clean checkout of commit ``794de4b`` with an empty ``build/``, on four layout
threads and twelve sign-off jobs. It took 1,793 s (12:14 to 12:44 UTC) from RTL to GDS, views, the whole sign-off
run and the project's own checks. This commit is release 1.0. The block is not signed off, because the layer
capacitance check fails.

Verdict
-------

Sign-off's summary line::

  SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_cycles=23376 bench_updates_per_cycle=1.752 synth_cells=27957 die_area_um2=7.3006e+06
    core_area_um2=7.1837e+06 cell_area_um2=4.629e+05 wire_length_um=3.4581e+06 power_mw=126.69 period_ns=12.5
    setup_slack_ns=1.4156 hold_slack_ns=0.12689 timed_endpoints=38722 exceptions=4 excepted_endpoints=5380

The run renewed ``runs/signoff.csv`` (``--record``), which this commit holds, so its record check had nothing
to compare. The summary of ``make signoff``::

  signoff: pass (SIGNOFF PASS compounder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record)
  check-scan-shift: pass
  check-xprop: pass
  check-clocks: pass
  check-layer-rc: fail
  check-stage-margins: pass
  compounder sign-off and own checks: 5 passed, 1 failed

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
     - pass: 82 core and 89 AXI crossing registers at 3.912 and 3.891 ns, 0.021 ns apart (bound 0.1 ns)
   * - layer capacitance of the estimate on global routes
     - fail: met1 +4.1%, met2 +4.5%, met3 -1.1%, met4 -7.7%, all +0.5%; 78.3% of 11,051 nets within 15%
   * - stage margins against sign-off's +1.416 ns
     - pass: placement 1.189, clock tree 1.241, global route 1.131 ns, 0.18 to 0.29 ns below

The ECO stage took one delay buffer off the ``axi_clk`` root and then set the first one to ``clkbuf_4``, which
left 16 delay buffers and the trees 0.021 ns apart. The layout is not the same as closure-2's: the clock tree's
margin of 0.35 ns changed repair after the tree, and the final slack is +1.416 ns against +1.435 ns there.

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
     - ``src_valid`` (input, 8.1 ns external delay)
     - ``u_source_port.ready_q``
     - +1.416 ns
     - input buffer ``buf_2`` 0.59 ns, ``and2_1`` 0.47 ns, scan flop setup 0.65 ns
     - the source port's budget: 8.1 ns outside and 0.375 ns uncertainty leave 4 ns for the pin, two gates and
       the flop's setup
   * - hold, ff_n40C_1v95
     - ``s_axil_bready`` (input)
     - ``u_axi_slave.bvalid_q``
     - +0.127 ns
     - the input's buffer, a ``dlygate4sd2_1`` by hold repair, 0.15 ns, ``o21ai_0`` 0.10 ns
     - the AXI inputs' hold budget, which repair met with the flow's hold margin of 0.1 ns
   * - hold between registers, ff_n40C_1v95
     - ``u_bank_fetch7.lane_byte_d[1]``
     - ``u_bank_fetch7.lane_byte_h[1]``
     - +0.131 ns
     - clock-to-output 0.20 ns, no logic between the flops
     - the clock skew between the two flops against a clock-to-output with no logic after it

Setup paths between the clocks have +6.149 ns (``u_core_reset_sync.sync_n`` to ``u_axi_slave.rdata_q[14]``),
recovery +2.756 ns and removal +0.153 ns.

Hand-off views
--------------

The views were loaded once from ``build/views`` alone, with the kit's technology LEF and Liberty, as the chip
would load them:

- OpenROAD: the kit's technology LEF, the views' cell and SRAM LEF copies and ``compounder.lef``. The master
  reads 3,309.225 x 2,206.15 um with 264 pins (pin shapes: 130 on met2, 132 on met3, 320 on met5) and 8
  obstructions. The only warning was the LEF parser's note on the obsolete ``NOWIREEXTENSIONATPIN`` statement.
- OpenSTA: the three Liberty views each give the cell ``compounder`` with 273 pins.
- OpenSTA: the kit's Liberty of the corner, the views' SRAM Liberty copy, ``compounder.v`` linked, the corner's
  SPEF and each mode's SDC. The only warning was the tap cell, which has no Liberty and became a black box.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, ss_100C_1v60
     - +1.416
     - +0.489
   * - func, ff_n40C_1v95
     - +3.226
     - +0.127
   * - shift, ss_100C_1v60
     - +18.011
     - +0.587
   * - shift, ff_n40C_1v95
     - +18.740
     - +0.127

These agree with sign-off's slack, and no slew or capacitance limit was broken. The integration notes give the
insertion delays and IR drop of closure-2's layout. Release 1.0's own are close: mean register arrival at ss of
3.665 ns for ``clk`` and 3.706 ns for ``axi_clk`` (sign-off's figures), and drops of 6.45 and 6.38 mV.

Not run
-------

``signoff run --release`` was not run, because an own check is open (``signoff/pending``).
