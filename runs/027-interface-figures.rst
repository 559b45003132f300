=========================
129 Interface figures
=========================

Run 129 read again, on the RTL of ``bbe793c`` (unchanged at ``6cde6cf``), the figures and rules that
``6cde6cf`` added to the Interface, the specification and the integration notes. It was a four-state
simulation of the whole block by a bench written for this one run, which drives the pins, counts
``core_clk`` edges and reads some internal levels (the counters, the BIST done level, the table
handshake). The bench is not in the tree and no CI step repeats the run, so nothing holds these
statements against a later RTL change.

.. list-table::
   :header-rows: 1

   * - statement
     - read in run 129
   * - ``agg_power_good`` fall: ``agg_isolated`` high, ``in*_ready`` low
     - 3, 4 edges
   * - ``agg_power_good`` rise: ``agg_isolated`` low, ``in*_ready`` high
     - 143, 144 edges
   * - ``power_down_request`` written 1, from the ``s_axi_bvalid`` rise
     - 1, 2 edges
   * - ``power_down_request`` written 0, from the ``s_axi_bvalid`` rise
     - 141, 142 edges
   * - ``STATUS.bist_done`` after a start, by read-answer edge from the start's ``s_axi_bvalid`` rise
     - 0 at 2,804 to 2,822; 1 at 2,826 to 2,908 (the done level shows 1 after edge 2,822)
   * - read and write offered together, ``s_axi_rready`` held low
     - read response at edge 294, write response at 296
   * - half write (address first, then data first) cut by a 20-cycle core reset
     - both OKAY, made 3 edges after the table clear ended, entry read back as written
   * - BIST start waiting for the clamps, then a configuration reset
     - the start is dropped; no run in 600 cycles after the clamps opened
   * - counter timing
     - accepted and completed counted the edge after; unknown-group drop at acceptance + 3
   * - table write against a lane streaming to the group, four writes
     - last unknown-group drop accepted 4 edges before the ``s_axi_bvalid`` rise; none at or after
   * - AXI readys after a ``core_rst_n`` rise, 3,000 random pulses of both pins
     - 2,046 rises not held by a configuration reset: all at the first ``cfg_clk_out`` rise from
       the third edge, 4 of them the first rise after the pin; 582 held by a configuration reset
       or the reset hold; 29 pulses ended before the readys had fallen

Pin edges were placed away from ``core_clk`` edges. The one-edge-more case of the synchronizer's
sampling window was not run for the new rows.
