=======================
117 onwards Release 1.6
=======================

Release 1.6 repairs five faults of release 1.5 in the RTL and the UPF, and lays out both levels again
from the new RTL: a kept AXI access dropped by a core reset, a waiting BIST start that survived a
core reset, ``bist_done`` left at 1 while a start waits, BIST status taken through the raw clamps
at a power-good fall, the abandon bound broken by re-reads in a burst of aged slots, and the UPF's
isolation sense. The top's sign-off also gives each crossing from the raw power-good pin its own
entry. Release 1.5's change stage and release 1.4's sources stay in the tree and run at ``5efa5c9``.

Each case failing on release 1.5
================================

Every case was run on a worktree of ``5efa5c9`` with this release's bench files, and fails there:

.. list-table::
   :header-rows: 1

   * - case
     - command
     - release 1.5
   * - kept access and a core reset
     - ``make sim-axi-reset``
     - FAIL, 4 seeds (31 to 36 errors each): ``write of 0x008 after a configuration reset got no
       response within 30 rises, with core_rst_n low for 6 edges from 2 core edges before the
       cfg_rst_n rise``; only the offsets -2 and -1 fail
   * - BIST start and a core reset
     - ``make sim TEST=bist_start_reset`` (now the end of ``+test=bist``)
     - ``STATUS reads 05 after a core reset that met a BIST start waiting for the clamps, expected 01``
   * - ``bist_done`` while a start waits
     - ``make sim TEST=bist_done_start`` (now the end of ``+test=bist``)
     - ``STATUS reads 0d 20 cycles after a BIST start that waits behind a power-down request,
       expected 05``
   * - BIST status at a power-good fall
     - the unit bench ``tests/bench/bist_skew_tb.sv`` on 1.5's ``agg_bist_control``
     - ``BIST ended with bist_done 1 and BIST_FAIL_SLICE 00000000, not every bit 1, and the failing
       macros d6 of slice 1 clear`` (4 of 4 seeds, both simulators)
   * - aged burst
     - ``make sim TEST=scanner``
     - ``148 of 448 slots ... abandoned later than the bound of 34432 cycles ..., the last 51144
       cycles after it`` (51,612 in the four-state run)
   * - UPF isolation sense
     - ``make check-upf``
     - ``FAIL: 8 isolation errors``, each ``... passes the outputs while high and isolates them while
       low, but the sense is high``

The BIST start case and the ``bist_done`` case first ran as runs of their own, and went into
``+test=bist`` once the sign-off's list of twelve runs was found full. The power-good case first
forced the top's clamp from the top bench, which the sign-off's design check refused (``2 places
where the bench reaches inside the design``), so it moved to a bench of the BIST control alone.

The slice (run 117)
===================

The check queue holds two ops and forces its head while full, so a flagged slot never finds it
taken and the row pointer is never set back. The change was reviewed before the layout (findings
V1 to V4). ``make sim`` passed all runs, and the burst's worst abandon came at 1,494 cycles. The
slice was laid out on eight threads in about 12 minutes: the flow read setup +38.9 ps and hold
+6.5 ps. The whole slice sign-off passed every check but ``design``, which failed on the bench's
reach into the top's clamp above. Setup rose from +37.9 to +51.9 ps, since the rewind's write of
the row pointer, the slice's worst path in release 1.5, is gone.

The top (runs 118 to 126)
=========================

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 118
     - first layout of the new top
     - flow -25.9 ps at ``scan_out[21]``; sign-off output setup +9.9 ps there (``u_slice3/scan_out[1]``,
       about 150 um from the port), hold +0.8 ps
   * - 119
     - the clamp enables kept as nets
     - flow +1.9 ps; sign-off setup +39.2 ps, hold +1.5 ps; the crossings check with the four
       entries for the raw power-good pin passes (396, 36, 4 and 4 endpoints); ``netlist-reset-top``
       FAILS: ``unknown top control outputs: s_axi_awready s_axi_wready s_axi_bvalid
       s_axi_arready s_axi_rvalid``, with a clear of the taken flags after the reset was seen at
       three rises in a row
   * - 120
     - the long-stop flag
     - ``netlist-reset-top`` passes (AXI handshakes known 8 edges after the release) and
       ``netlist-bist`` passes; the whole sign-off FAILS ``routing``: 30 ``Lef58EolKeepOut/M3``
       markers at four pins of each slice
   * - 121
     - the abstract's halo grown from the extended pin
     - routing passes; slack FAILS: hold -0.7 ps at ``in3_data[46]`` (the flow read +6.5 ps)
   * - 122
     - ECO hold uncertainty at the input registers, given as 18 ps
     - the timer adds it to the SDC's 8 ps; hold +2.9 ps but 857 hold buffers (target 800)
   * - 123
     - 10 ps in the ECO
     - 794 hold buffers; hold -1.6 ps at ``in3_data[12]`` (the flow read +3.9 ps after the ECO)
   * - 124
     - 13 ps in the ECO
     - hold +2.9 ps, 812 hold buffers
   * - 125
     - 10 ps in routing and ECO; the AXI readys gated by the long-stop flag
     - flow setup -322.4 ps at ``s_axi_wready``: the flag's ``core_clk`` register reached the AXI
       outputs; the gating was taken out
   * - 126
     - as 125 without the gating
     - sign-off setup +26.4 ps (``scan_out[20]`` from ``status_open``), hold +3.4 ps; 765 hold
       buffers; routing passes

Scan outputs (runs 118 and 119)
-------------------------------

Synthesis had folded ``status_enable`` into each scan-out clamp as an AND2x6 beside the slice, a
chain of four INVx8 over about 150 um, and an AO21x1 beside the port buffer, with a second branch
from the slice pin::

    0.5665 v u_slice3/scan_out[1] (agg_slice)
    0.6086 v g_clamp[3].u_clamp/_014_/Y (AND2x6_ASAP7_75t_SL)
    0.6740 v rebuffer41/Y (INVx8_ASAP7_75t_SL)
    0.7035 v g_clamp[3].u_clamp/_016_/Y (AO21x1_ASAP7_75t_SL)
    0.7259 v port_buffer_scan_out_21/Y (BUFx6f_ASAP7_75t_SL)
    0.0099   slack (MET)

With ``(* keep *)`` on the two enables each clamped output is one AND gate, and the same flow gave
+39.2 ps at the worst output. The UPF's isolation signals then exist in the netlist too.

The kept access after power-up (runs 119 and 120)
-------------------------------------------------

A core reset no longer clears the taken flags, and something else must give them their value after
power-up. A clear after the reset was seen at three rises in a row passed the RTL runs, since an
``if`` on an unknown select takes the else branch there, but the netlist run found the flags
unknown: at power-up ``cfg_clk`` stops after at most two unknown rises, and only one rise after the
restart sees the reset. The reset control now flags a stop of six cycles or more, which a kept
access never sees (at most four) and every power-up gives (six to eight), and the AXI side clears
the flags at a rise that sees the flag. A review of this rule (W1 to W3) found that the clear still
sat in the configuration reset's branch, so a netlist that keeps an unknown select unknown would
keep the flags unknown; the clear now stands ahead of both branches.

Abstract at the slices' pins (runs 120 and 121)
-----------------------------------------------

::

    fail rules/Lef58EolKeepOut/M3: 30 in .../routing/violations.txt: _07027_ and inst:u_slice2
    at 90.360 75.257 um, ...

At ``req_credit``, ``cpl_data[0]``, ``[4]`` and ``[45]`` the slice's own M3 reaches 59 nm into the
slice, 22 nm beyond the port's shape. The redrawn abstract grew each pin's halo from the port's
shape, so the writer's coarse obstruction over empty tracks began 27 nm beyond the extended pin,
inside the 31 nm end-of-line keep-out of the top's wire that ends there. No metal is drawn there.
The halo now grows from the pin with its own wires, and the obstruction starts 44 nm beyond it.

Hold at the contribution inputs (runs 121 to 126)
-------------------------------------------------

The router counts the input budgets from a later reference arrival than the sign-off, and read
the hold of the contribution inputs 5 to 7 ps kinder. The flow now adds 10 ps of hold uncertainty at
the 296 registers behind ``in*_data`` and ``in*_valid``, in routing and in the ECO. In the ECO alone
the repair worked on the extraction from before its own buffers and left -1.6 ps (run 123).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 113)
     - release 1.6 (run 126, development build)
   * - top setup at SS, func
     - +26.2 ps
     - +26.4 ps
   * - top hold at FF
     - +3.7 ps
     - +3.4 ps
   * - slice setup and hold
     - +37.9 ps, +6.4 ps
     - +51.9 ps, +5.8 ps (run 117)
   * - hold buffers: top, slice
     - 756, 64
     - 765, 78

Not checked or left open
========================

- The AXI reset bench ties the table's acknowledge low, so a kept table access cut by a core reset
  is covered only by the RTL's path, not by a run.
- No run holds the AXI side's select unknown as a pessimistic netlist would (W1).
- In the burst of aged slots a lane's rate falls to 486 per thousand cycles while the forced check
  ops fill S0; the bench reports the figure and checks no bound on it.
- The bounds of the scanner hold for a slice that is not held (V2).

Release run (runs 127 and 128)
==============================

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` ran from a clean clone of ``bbe793c`` beside the
locked limits, with an empty build folder, in 75 minutes::

    pass  agg_slice: SIGNOFF PASS agg_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass  aqaba_agg: SIGNOFF PASS aqaba_agg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass  check-routed
    pass  flat-compare
    pass  scan-sim-final
    pass  netlist-reset
    pass  netlist-isolation
    pass  netlist-bist

Both levels' DEF, GDS, netlists and abstracts came out byte for byte as the development build's
(runs 117 and 126). Flat timing reads setup +26.5 ps and hold +3.4 ps on the sign-off's parasitics
(+29.3 and +4.1 ps on the layout's own). On the release checkout the top carries 765 hold buffers
(bus inputs 568, contributions 117, table access 51, others 22, scan hops 6, completion data 1)
and the slice 78 (run 128). ``make handoff``, the metal-only rehearsal and extra DRC draws were not
run on this release's layouts.

Excerpt of the top's sign-off report in run 127::

    slack    output_setup/func/SS   0.026445 ns (at least 0), u_power_sequencer.status_open$_DFF_P_/QN to scan_out[20]
    slack    hold/func/FF           0.003407 ns (at least 0), in3_data[6] to g_lane[3].u_ingress.skid_main[6]$_DFFE_PP_/D
    ir       drop/VDD               1.0741 % (at most 1.6), 7.52 mV at u_bus_pipe.stage[506]$_DFF_P_ (9.342, 168.75)
    ir       drop/VDD_AGG           0.77914 % (at most 1.6), 5.45 mV at u_slice0 (56.511, 193.848)
    ir       drop/VSS               0.899 % (at most 1.6), 6.29 mV at clkbuf_7_2__f_core_clk (39.204, 166.86)
    mutants  all                    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent); see /var/cache/aqaba-agg/rel16-build/sig
    mutants  control                90 % (at least 70), 18 of 20 caught (0 others proved equivalent); see /var/cache/aqaba-agg/rel16-build/signoff
