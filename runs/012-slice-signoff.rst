==================================
012 First whole sign-off, slice
==================================

The routed slice of run 008 went through a whole sign-off run (``signoff run
signoff/agg_slice.toml``, 29 minutes on four cores). Twenty-one checks passed. The static drop on VSS
is over the slice's share, and the other failures were pending rows that no longer held once the
slice was routed and stitched::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.96157 % (at most 0.8), 6.73 mV at macro_clkbuf_6 (106.758, 75.6)
    figures: bench_slice_rate_permille=1000 bench_latency_cycles=13 synth_cells=12393
      core_area_um2=9009.1 cell_area_um2=2216.1 power_mw=60.803 setup_slack_ns=0.10365
      hold_slack_ns=0.013233

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup and hold, both modes, SS and FF with extracted parasitics
     - +103.7 ps setup, +13.2 ps hold
   * - power at the workload
     - 60.8 mW
   * - static drop, VDD_AGG
     - within 0.8%
   * - static drop, VSS
     - 0.96%, over the 0.8% share
   * - drc, lvs, routing, antenna, clocks, structure
     - pass; their pending rows were removed
   * - equiv, rtl
     - pass; 189 of 10,100 compare points of the rtl check rest on 20,000 random cycles
   * - record
     - error: no row in the record file yet

The power at the workload is 60.8 mW against the 17.0 mW of the flat-activity estimate of run 010,
which is why the drop that the estimate put at 0.75% comes out at 0.96%. The worst point is the
buffer that clocks the east bank's macros, near the north-east corner. Its cause, and whether the
grid or the buffer's place should change, is not diagnosed yet, and the drop stands in the pending
list.

The run was repeated with ``--record`` on the same layout, with the stale pending rows removed and
the drop on VSS listed. It ended ``SIGNOFF OPEN agg_slice (not signed off): 26 passed; open: ir``, and
its figures are the first row of ``runs/signoff.csv``.
