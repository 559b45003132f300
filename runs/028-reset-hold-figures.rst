===========================
130 Reset hold figures
===========================

Run 130 read, on the RTL of ``bbe793c`` (unchanged at ``92f51bf``), the figures that ``92f51bf`` added
to the Interface and the specification for a core reset that ends just after a configuration reset.
It was a four-state simulation of the whole block by a bench written for this one run, which drives
the reset pins half a ``core_clk`` cycle away from an edge and counts edges from the ``core_rst_n``
rise to the first edge after which a port shows it. The bench is not in the tree and no CI step
repeats the run.

Each case is a ``cfg_rst_n`` pulse of 3, 5, 7 or 9 edges, then a ``core_rst_n`` fall 0 to 4 edges
after its rise (0: at the same moment, the pins never low together), low for 3 to 8 edges, with
``cfg_clk_out`` rising on even or on odd edges, counted from the last edge before the ``cfg_rst_n``
fall: 240 cases, and the 7-edge case named under the table once more on each phase. The gap is the number of
``core_clk`` cycles from the ``cfg_rst_n`` rise to the ``core_rst_n`` rise, and a figure +n is the
n-th edge after the ``core_rst_n`` rise. The Reset pins rows give +3 or +4, +145 and +262.

.. list-table::
   :header-rows: 1

   * - ``cfg_clk_out`` phase
     - gap
     - cases
     - AXI readys high
     - ``agg_isolated`` low
     - ``in*_ready`` high
   * - even
     - 3
     - 5
     - +6, one ``cfg_clk_out`` rise after the first rise from edge 3
     - +147
     - +264
   * - even
     - 4
     - 8
     - +5, one rise after the first rise from edge 3
     - +146
     - +263
   * - odd
     - 3
     - 5
     - +4, the first rise from edge 3
     - +146
     - +263
   * - odd
     - 4
     - 8
     - +3 or +4, the first rise from edge 3
     - +145
     - +262
   * - either
     - 5 to 12
     - 216
     - +3 or +4, the first rise from edge 3
     - +145
     - +262

A 7-edge ``cfg_rst_n`` pulse with the ``core_rst_n`` fall at its rise and a 3-edge core pulse gave
+6, +147 and +264 on even edges (edges 16, 157 and 274 counted from the last edge before the
``cfg_rst_n`` fall) and +4, +146 and +263 on odd ones. No case with a gap of 5 or more left the
Reset pins rows, and no case was held by more than two ``core_clk`` edges or one ``cfg_clk_out`` rise.

Pin edges were placed half a cycle from a ``core_clk`` edge only, and the gaps were whole cycles.
