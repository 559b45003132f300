=====================================
011 Worst paths before and after RTL
=====================================

The first synthesis of the top estimated its worst paths from the completions port into the merge.
``out_ready`` arrives 450 ps into the cycle and steered every completion FIFO of the merge directly:
it chose the pop, and the pop enabled 1,391 FIFO and pointer bits. Synthesis put that path 132 ps
short, and the first placement (run 004) still showed it among the 20 worst endpoints once the
placer had buffered the fan-out::

    out_ready  u_completion_merge.pointer[1]$_SDFFE_PP0P_/D         834.7  933.7   98.9
    out_ready  u_completion_merge.g_slice[2].entry[1][44]$_DFFE_PP_  815.3  924.3  108.9

We gave the merge's output a skid register. The merge now moves a completion whenever the skid
register is empty, and ``out_ready`` only steers the output register and the skid register. The
latency stays at 13 cycles (``+test=latency``), and the rate stays at 1000 per thousand
(``+test=workload``). In the same change set the completion FIFOs grew from four to six entries to
cover the credit loop (specification, section Slice boundary).

.. list-table::
   :header-rows: 1

   * - level
     - worst path before (run 004)
     - slack
     - worst path after (run 007)
     - slack
   * - top
     - lane slot computation into ``g_lane[3].u_ingress.lookup_main``
     - +57.6 ps
     - completion FIFO count into the merge's output data, ``u_completion_merge.out_data[86]``
     - +70.5 ps
   * - slice
     - scanner raw word into its row pointers
     - +109.2 ps
     - scanner raw word into its row pointers
     - +109.4 ps

No ``out_ready`` path is among the top's 20 worst after the change. Both levels stay within the
5% of the period that the placement stage aims at, at SS with 5% OCV, 3% setup uncertainty and ideal
clocks. Hold, the clock trees and routing were not run.
