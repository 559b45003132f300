=====================================================
030 to 034 The top's grid sized from the drop's parts
=====================================================

The top's whole run (run 019) failed only its static drop: VDD 2.02%, VDD_AGG 3.31% and VSS 4.43%
against the top's 1.6%. These runs take that drop apart and try three grid designs on the placed
top with the project's own estimate, each slice drawing the sign-off's 60.8 mW. The bump map and
the floorplan stay as they were.

Drop by layer
=============

``make drop-parts`` reads the sign-off's own current and voltage files of run 019
(``ir/NET.current.csv``, ``ir/NET.voltage.csv``) against the grid's resistors, written from the
run's layout. Part of the current file::

    Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
    M6,0.0160,4.2330,M6,2.5110,4.2330,1.788e-03

and the worst terminals of the voltage files::

    u_slice1,VDD_AGG,M1,181.3590,193.8480,0.676803
    u_slice2,VSS,M1,56.5110,52.9980,0.031018
    u_bus_pipe.stage\[1\]$_DFF_P_,VDD,M1,3.9960,169.8300,0.685869

A slice is one node for the sign-off, joined to the middle and both ends of each of its M6 supply
pins. Its drop is the power lost in the grid over it divided by its current, so the parts below add
up to the reported drop (23.15 of 23.20 mV for ``u_slice1``). VSS also carries the spine's return,
and 6.1 mV of ``u_slice2``'s 31.0 mV lies outside the slice, between its edge and the VSS bumps.
VDD's worst cell is split along one current path (13.7 of 14.1 mV).

.. list-table::
   :header-rows: 1

   * - rail, point
     - M9
     - M8
     - M7
     - M6
     - vias
     - rest
   * - VDD_AGG, ``u_slice1``
     - 3.6
     - 7.4
     - 2.8
     - 7.9
     - 1.5
     - 0.0
   * - VSS, ``u_slice2``
     - 5.0
     - 4.8
     - 3.3
     - 10.7
     - 1.1
     - 6.1
   * - VDD, first bus stage
     - 3.8
     - 1.2
     - 0.4
     - 0.6
     - 0.5
     - 7.6 (M1, M2 and their vias 5.1, M5 1.7)

The pins' M6 carried the slices' current along up to 5.4 um of 0.288 um metal to the points where
the sign-off draws it, because the top's M7 straps of a rail crossed the pins only every 10.8 um.
M8 and M9 gave each rail 13% of the layer. VDD's bus stages drew their current along the rails to
M5 straps 5.4 um apart.

Designs
=======

The project's estimate (``power/ir_estimate.tcl`` on the placed top, each slice at 60.8 mW) read
the earlier grid within 0.2 points of the sign-off, so it judged each idea in about five minutes
(run 030). The sources moved with the straps under the bumps, and each strap now takes a point
every 2 um along the pad in place of four.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VDD_AGG
     - VSS
   * - 019
     - earlier grid, sign-off
     - 2.02%
     - 3.31%
     - 4.43%
   * - 030
     - earlier grid, estimate
     - 1.84%
     - 3.29%
     - 4.40%
   * - 031
     - A: M8 and M9 filled with 2.0 um straps every 3.125 um (32% a rail), M5 every 2.7 um in the
       spine, M7 over the slices in pairs every 2.7 um (20% a rail)
     - 0.98%
     - 1.78%
     - 2.30%
   * - 032
     - B: A, with an M7 pair on the middle and both ends of the slices' pins
     - 0.97%
     - 1.64%
     - 1.75%
   * - 033
     - C: A, with M7 over the slices alternating every 0.675 um (40% a rail), VDD_AGG on the middle
       line and VSS outermost; kept
     - 0.97%
     - 1.50%
     - 1.42%
   * - 034
     - D: C, with VDD_AGG outermost at the die's edge
     - 0.97%
     - 1.43%
     - 1.49%

Design C's parts, from the estimate's own current files: ``u_slice0`` on VDD_AGG drops 10.4 mV,
of which M8 4.5, the pins' M6 2.2, M7 1.3, M9 0.9 and the vias 1.4. The two bumps of a slice sit 12
and 19 um in x from the pins' middle and ends, and only M8 runs that way, so M8 is now the larger
part. It is already filled, and the bump map's rule gives a slice no more VDD_AGG bumps. Design D
moved 0.07 points from VDD_AGG to VSS, so C was kept as the simpler pattern. Both slice rails stay
above the 1.4% aimed at and within the top's 1.6%.

Not checked here
================

These are estimates on the placed top with a flat activity for the top's own cells. The routed
top with this grid is judged by the sign-off's drop check in the runs that follow.
