=========
Interface
=========

This is what aqaba-agg shows at its ports and registers, and what the slices show at theirs. The
rules behind it are in the specification. Wherever two requests can meet on one address or resource,
the outcome is given here, or it is said that the order is free.

Top ports
=========

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output into 5 fF. The external
delay is the budget outside the block, against the port's clock at the pin, in functional mode unless
marked. Ports without a figure here get theirs in Constraints and budgets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - external delay
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - 
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low. It must be held low for at least 3 rising ``core_clk`` edges, and
       a shorter pulse may be missed. At power-up it is asserted together with ``cfg_rst_n``, with
       ``core_clk`` running, for at least 8 ``core_clk`` cycles. Released while ``cfg_rst_n`` is also
       asserted, it restarts ``cfg_clk_out``, which rises at most 8 ``core_clk`` edges later.
     - west
     - 
   * - ``in0_valid`` to ``in3_valid``
     - in
     - 1 each
     - ``core_clk``
     - north
     - 500 ps
   * - ``in0_ready`` to ``in3_ready``
     - out
     - 1 each
     - ``core_clk``
     - north
     - 500 ps
   * - ``in0_data`` to ``in3_data``
     - in
     - 48 each
     - ``core_clk``
     - north
     - 500 ps
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - 450 ps
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - 450 ps
   * - ``out_data``
     - out
     - 96
     - ``core_clk``
     - south
     - 450 ps
   * - ``bus_clk``
     - in
     - 1
     - 
     - west
     - 
   * - ``bus_in``
     - in
     - 544
     - ``bus_clk``
     - west
     - 360 ps
   * - ``bus_out``
     - out
     - 544
     - ``bus_clk``
     - east
     - 360 ps
   * - ``cfg_clk_out``
     - out
     - 1
     - ``cfg_clk``, forwarded, stopped low while both resets are asserted
     - west
     - 
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous, active low. It must be held low for at least 3 rising ``core_clk`` edges, and
       a shorter pulse may be missed. At power-up it is asserted together with ``core_rst_n``, with
       ``core_clk`` running, for at least 8 ``core_clk`` cycles. Released while ``core_rst_n`` is also
       asserted, it restarts ``cfg_clk_out``, which rises at most 8 ``core_clk`` edges later.
     - west
     - 
   * - ``s_axi_*`` (see below)
     - 
     - 
     - ``cfg_clk_out``
     - west
     - 1.0 ns
   * - ``agg_power_good``
     - in
     - 1
     - asynchronous
     - west
     - 
   * - ``agg_isolated``
     - out
     - 1
     - ``core_clk``
     - west
     - 
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - west
     - 4 ns in shift
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 
   * - ``scan_in``
     - in
     - 24
     - shift clocks
     - west
     - 4 ns in shift
   * - ``scan_out``
     - out
     - 24
     - shift clocks
     - west
     - 4 ns in shift

Scan chain c of slice s is on bit 8 + 4s + c of ``scan_in`` and ``scan_out``, and the top's eight chains
are on bits [7:0]. No other port name starts with ``in`` or ``out_``.

The AXI4-Lite port has no ``prot`` or ``id`` signals.

.. list-table::
   :header-rows: 1

   * - channel
     - to the block
     - from the block
   * - write address
     - ``s_axi_awvalid``, ``s_axi_awaddr[12:0]``
     - ``s_axi_awready``
   * - write data
     - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - ``s_axi_wready``
   * - write response
     - ``s_axi_bready``
     - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
   * - read address
     - ``s_axi_arvalid``, ``s_axi_araddr[12:0]``
     - ``s_axi_arready``
   * - read data
     - ``s_axi_rready``
     - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``

Streams
-------

The contribution and completion streams transfer a word at each rising ``core_clk`` edge at which valid
and ready are both high. A source holds valid and data steady until the transfer. ``out_valid``, once
high, stays high with steady ``out_data`` until ``out_ready`` takes it, except that a core reset clears
it. ``in*_ready`` may stay low for any number of cycles, and it falls whenever ``out_ready`` holds
completions back long enough. No completion and no contribution is lost to back-pressure.

Slice ports
===========

Every slice port is on the slice's pin edge, clocked by ``core_clk``, and registered inside the slice:
an input goes into a register first and an output comes straight from one. The top registers them
on its side as well. The scan ports are the exception. The slice's port budgets are derived in
Constraints and budgets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
   * - ``slice_rst_n``
     - in
     - 1
     - synchronous reset from the sequencer's register, requests taken from the second edge after it
       rises
   * - ``req_valid``
     - in
     - 1
     - a request is on ``req_data``
   * - ``req_data``
     - in
     - 39
     - request (see Formats)
   * - ``req_credit``
     - out
     - 1
     - one-cycle pulse in the cycle after a request enters S0, from the FIFO or by bypass
   * - ``cpl_valid``
     - out
     - 1
     - a completion is on ``cpl_data``
   * - ``cpl_data``
     - out
     - 96
     - completion with slot bits [1:0] zero
   * - ``cpl_credit``
     - in
     - 1
     - one-cycle pulse for each entry popped from the top's completion FIFO, which the slice can
       spend in the cycle it arrives
   * - ``drop_valid``
     - out
     - 1
     - a drop event is on ``drop_cause``
   * - ``drop_cause``
     - out
     - 3
     - 0 slot stale, 1 duplicate, 2 late, 3 conflict, 4 uncorrectable
   * - ``clear_done``
     - out
     - 1
     - low in reset and from an accepted ``bist_start``, high from the end of the clear that follows
       either
   * - ``age_now``
     - in
     - 8
     - tick count, in effect two cycles after the pin
   * - ``age_limit``
     - in
     - 8
     - age at which a slot is aged, in effect two cycles after the pin
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts BIST
   * - ``bist_done``
     - out
     - 1
     - high from the end of the March test, before the slot clear, until the next ``bist_start`` or
       reset
   * - ``bist_fail``
     - out
     - 8
     - bit 2 x bank + half (half 0 is the low word's macro), valid while ``bist_done`` is high
   * - ``scan_en``
     - in
     - 1
     - 
   * - ``scan_in``
     - in
     - 4
     - unused in the RTL
   * - ``scan_out``
     - out
     - 4
     - tied to 0 in the RTL

The top starts with four request credits for a slice when the slice leaves reset, and a slice starts
with six completion credits. The top sends a request only while it holds a credit, and a slice sends
a completion only while it holds one. A slice gives at most one drop event a cycle, and it gives its
completions and drop events in the order in which their ops executed.

Formats
=======

Fields are listed from the most significant bit.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - fields
   * - contribution
     - 48
     - group[47:38], sequence[37:14], port[13:8], epoch[7:0]
   * - group entry
     - 32
     - valid[31], size_minus_one[30:25], window_base[24:14], window_log2[13:10], epoch_floor[9:2],
       floor_enable[1], reserved[0]
   * - completion
     - 96
     - kind[95:94], slot[93:83], group[82:73], epoch[72:65], reserved[64], bitmap[63:0]
   * - slice request
     - 39
     - row[38:32], bank[31:30], group[29:20], epoch[19:12], port[11:6], size_minus_one[5:0]

A group entry's size is ``size_minus_one`` + 1, from 1 to 64. The reserved bit is stored as written and
has no effect.

A completion's kind is 0 for a complete slot and 1 for an abandoned one, and 2 and 3 are never sent.
Bit p of the bitmap is set for each port p that contributed. The reserved bit is 0. The slot holds
the row in bits [10:4], the bank in bits [3:2] and the slice in bits [1:0]. A request's row and bank
are slot bits [10:4] and [3:2].

Slot word
---------

A slot is stored as two 64-bit macro words, the low one in the bank's ``u_ram_lo`` macro and the high one
in ``u_ram_hi``. Each word holds 57 data bits in bits [56:0] and its code in bits [63:57].

.. list-table::
   :header-rows: 1

   * - word
     - data bits [56:0]
   * - low
     - bitmap[56:0]
   * - high
     - unused[56:42] (0), state[41:40], group[39:30], epoch[29:22], count[21:15], stamp[14:7], bitmap[63:57]
       in [6:0]

The state is 0 for FREE, 1 for OPEN and 2 for DONE, and 3 is read as FREE.

The code is an extended Hamming (64,57) code with even overall parity.

- Data bit k takes the k-th of the Hamming positions from 3 to 63 that are not powers of two (3, 5,
  6, 7, 9 and so on up to 63).
- Check bit i (i from 0 to 5) is word bit 57 + i, the XOR of the data bits whose position has bit i
  set.
- Word bit 63 is the XOR of bits [62:0].

The all-zero word is a valid codeword, so a cleared slot is FREE with zero check bits.

To decode a word, the check bits are computed again from its data bits, and the syndrome is the XOR
of the stored and the computed check bits.

.. list-table::
   :header-rows: 1

   * - overall parity
     - syndrome
     - result
   * - holds
     - 0
     - no error
   * - holds
     - nonzero
     - uncorrectable
   * - fails
     - the position of data bit k
     - data bit k is flipped back
   * - fails
     - 0 or a power of two
     - a check or parity bit was hit, the data is correct

A slot is uncorrectable when either of its words is.

Register map
============

The AXI4-Lite port has a 13-bit byte address and 32-bit data. Every register is 32 bits wide, and bits
not listed read 0 and ignore writes. Reset values are those after the reset named in the last column.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x41470001
     - constant
   * - 0x004
     - CONTROL
     - RW
     - [0] ``power_down_request``, [11:8] ``age_shift``
     - 0 and 10, configuration reset
   * - 0x008
     - AGE_LIMIT
     - RW
     - [7:0] ``age_limit``
     - 192, configuration reset
   * - 0x00C
     - STATUS
     - RO
     - [0] ``isolated``, [1] ``ready``, [2] ``bist_busy``, [3] ``bist_done``, [4] ``table_clear_busy``
     - see below
   * - 0x010
     - BIST_CONTROL
     - WO, reads 0
     - [0] ``start``
     - 
   * - 0x014
     - BIST_FAIL_SLICE
     - RO
     - bit 8s + 2 x bank + half for the macro of slice s
     - see below
   * - 0x018
     - BIST_FAIL_TABLE
     - RO
     - [3:0] one bit for each table copy
     - see below
   * - 0x040
     - CNT_ACCEPTED
     - RO
     - contributions taken on ``in*_valid`` and ``in*_ready``
     - 0, core reset
   * - 0x044
     - CNT_COMPLETED
     - RO
     - completions of kind 0 taken on ``out_valid`` and ``out_ready``
     - 0, core reset
   * - 0x048
     - CNT_ABANDONED
     - RO
     - completions of kind 1 taken
     - 0, core reset
   * - 0x04C
     - CNT_UNKNOWN_GROUP
     - RO
     - lane drops, entry invalid
     - 0, core reset
   * - 0x050
     - CNT_FLOOR_STALE
     - RO
     - lane drops, floor enabled and epoch older than ``epoch_floor``
     - 0, core reset
   * - 0x054
     - CNT_SLOT_STALE
     - RO
     - slice drops of cause 0
     - 0, core reset
   * - 0x058
     - CNT_DUPLICATE
     - RO
     - slice drops of cause 1
     - 0, core reset
   * - 0x05C
     - CNT_LATE
     - RO
     - slice drops of cause 2
     - 0, core reset
   * - 0x060
     - CNT_CONFLICT
     - RO
     - slice drops of cause 3
     - 0, core reset
   * - 0x064
     - CNT_UNCORRECTABLE
     - RO
     - slice drops of cause 4, from contributions and from check ops
     - 0, core reset
   * - 0x1000 + 4g
     - TABLE[g]
     - RW
     - group entry of group g, from 0 to 1023
     - 0 (invalid) after the table clear

A write of ``age_shift`` below 10 stores 10 and one above 15 stores 15. A write of ``age_limit`` of 0
stores 1 and one above 192 stores 192. A read returns the stored value.

STATUS reports the core side:

- ``isolated`` follows ``agg_isolated``, which is 1 while the sequencer holds the data clamps closed. A
  fall of power-good closes the clamps at once and reaches ``agg_isolated`` within three cycles.
- ``ready`` is 1 while the tables and slots are cleared, the data clamps are open, no BIST runs, and
  contributions are accepted.
- ``bist_busy`` is 1 from a start of BIST until its last test and both clears are done. A start
  waits while the data clamps are closed or a test runs, with ``bist_busy`` 1 and ``in*_ready`` low.
  A core reset or a configuration reset withdraws a start that waits.
- ``bist_done`` is 1 from the end of a BIST run until the next start or core reset. It reads 0 from
  the write of 1 to ``start``, also while that start waits.
- ``table_clear_busy`` is 1 while the table controller writes zeros.

After a core reset, with power-good high, STATUS reads ``isolated`` 1, ``ready`` 0, ``bist_busy`` 0,
``bist_done`` 0 and ``table_clear_busy`` 1 until the table clear ends. The BIST fail bits are valid only
while ``bist_done`` is 1, and they read 0 after a core reset. If the data clamps close or power-good
falls while BIST runs, every bit of BIST_FAIL_SLICE reads 1 at its end. The slices' results end a run
only when taken with power-good high and the data clamps open through the three cycles after them,
so results that a fall of power-good tore are never reported.

A write of 1 to ``start`` while ``bist_busy`` is 1, or while the AXI side sees a core reset, has no
effect and is answered OKAY.

BIST clears the group table and every slot. Before a start, software stops the contribution streams
and waits until the open slots have completed or aged out, and after ``bist_done`` it writes the
table again. A start while contributions flow loses up to two contributions in each lane, the ones
held in the lane's skid buffer when ``in*_ready`` fell. They are counted as unknown-group drops, and
no completion comes for them.

Counters are 32 bits wide and wrap. Only the core reset clears them. A counter read returns the value
that the counter held in one cycle between the read's address handshake and its response. A
contribution or completion taken at a ``core_clk`` edge is counted from the next edge, and a lane drop
from edge 3 of the latency table. Each counter takes up to four events a cycle.

AXI behaviour
=============

- The slave carries out one access at a time. While a read is open it takes no part of a write, and
  while any part of a write is open it takes no read, until that access's response handshake. A read
  and a write offered in the same cycle are both taken, and the read is carried out first. The write
  follows once the read's response is offered, so its response can come before the read's handshake.
- The write address and write data may come in either order. The write is made when both have been
  taken.
- A read taken after a write's response sees that write.
- The responses are OKAY (0b00) and SLVERR (0b10).
- Register accesses never wait. A register read is answered at the first ``cfg_clk`` edge after its
  address handshake, and a register write at the first edge after both its handshakes. A table access
  waits, with no response, while the table clear or BIST runs.
- A table write changes the addressed entry in all four copies and leaves the other entries of the
  same macro word as they were. A table read returns the entry from copy 0.

SLVERR is returned in these cases, and in no others:

.. list-table::
   :header-rows: 1

   * - access
     - effect
   * - read of an unmapped address, including any address whose bits [1:0] are not 0
     - ``rdata`` 0
   * - write to an unmapped address or a read-only register
     - ignored
   * - write with ``wstrb`` other than 0xF
     - ignored
   * - table access interrupted by a core reset
     - ``rdata`` 0 for a read, the write is not made

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` come straight from gates of configuration
registers. They are low while the configuration reset is asserted, while an access is open, and while
the configuration side sees the core reset. The core logic enters and leaves its reset two core cycles
after the configuration side, so no transfer is taken while the core is in reset. A core reset that
ends before the configuration side has taken a pending configuration reset, or less than five
``core_clk`` cycles after ``cfg_rst_n`` rises, is seen by the configuration side until three core
cycles after the last ``cfg_clk`` edge that takes the configuration reset, and by the core logic two
cycles later (specification, section Clocks and resets). ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
during the configuration reset.

``cfg_clk_out`` keeps its period of two ``core_clk`` cycles through a reset of either domain alone, so the master can take
the response to an access that a core reset cut short while that reset is still asserted. While both
resets are asserted ``cfg_clk_out`` stops low, once the configuration registers have taken their
reset, and it rises again at most 8 ``core_clk`` edges after either pin is released. A ``cfg_rst_n``
release less than two core cycles before a ``core_rst_n`` fall can also pause it once, although the
pins are never low together. It then rises again at most 8 ``core_clk`` edges after ``cfg_rst_n``
rose and at most 4 ``core_clk`` periods after its last rise. The opposite order never pauses it
(specification, section Clocks and resets). While it is stopped the AXI port takes no transfer, and
its outputs show their reset values.

Reset pins at the ports
=======================

Both reset pins and ``agg_power_good`` pass a two-flop synchronizer on ``core_clk``, so a port shows a
pin's edge some cycles later. The table counts the rising ``core_clk`` edges from a pin edge, or from
the edge at which a write's ``s_axi_bvalid`` rises, to the first edge after which the port shows it.
The counts hold for a pin edge away from a ``core_clk`` edge, and one that falls within the
synchronizer's sampling window can take one edge more. The AXI ports change only on rises of
``cfg_clk_out``, so their counts are given in those rises, with the ``core_clk`` edges that the phase
of ``cfg_clk_out`` allows in parentheses.

.. list-table::
   :header-rows: 1

   * - pin or write
     - edge
     - port
     - cycles
     - clock counted
   * - ``core_rst_n``
     - fall
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` (the AXI readys) low
     - 2 (3 or 4)
     - ``cfg_clk_out``
   * - ``core_rst_n``
     - fall
     - ``in*_ready`` and ``out_valid`` low, ``agg_isolated`` high
     - 5
     - ``core_clk``
   * - ``core_rst_n``
     - rise
     - AXI readys high
     - 2 (3 or 4)
     - ``cfg_clk_out``
   * - ``core_rst_n``
     - rise
     - ``agg_isolated`` low
     - 145
     - ``core_clk``
   * - ``core_rst_n``
     - rise
     - ``in*_ready`` high
     - 262
     - ``core_clk``
   * - ``cfg_rst_n``
     - fall
     - AXI readys low
     - 2 (3 or 4)
     - ``cfg_clk_out``
   * - ``cfg_rst_n``
     - fall
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` low
     - 3 (5 or 6)
     - ``cfg_clk_out``
   * - ``cfg_rst_n``
     - rise
     - AXI readys high
     - 2 or 3 (4 or 5)
     - ``cfg_clk_out``
   * - both
     - fall
     - AXI readys low
     - 2 (3 or 4)
     - ``cfg_clk_out``
   * - both
     - fall
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` low
     - 3 (5 or 6)
     - ``cfg_clk_out``
   * - both
     - fall
     - ``in*_ready`` and ``out_valid`` low, ``agg_isolated`` high
     - 5
     - ``core_clk``
   * - both
     - fall
     - last rise of ``cfg_clk_out``, which then stays low
     - 3 (5 or 6)
     - ``cfg_clk_out``
   * - both
     - rise
     - first rise of ``cfg_clk_out``
     - 6
     - ``core_clk``
   * - both
     - rise
     - AXI readys high
     - 4 (12)
     - ``cfg_clk_out``
   * - both
     - rise
     - ``agg_isolated`` low
     - 153
     - ``core_clk``
   * - both
     - rise
     - ``in*_ready`` high
     - 270
     - ``core_clk``
   * - ``agg_power_good``
     - fall
     - ``agg_isolated`` high
     - 3
     - ``core_clk``
   * - ``agg_power_good``
     - fall
     - ``in*_ready`` low
     - 4
     - ``core_clk``
   * - ``agg_power_good``
     - rise
     - ``agg_isolated`` low
     - 143
     - ``core_clk``
   * - ``agg_power_good``
     - rise
     - ``in*_ready`` high
     - 144
     - ``core_clk``
   * - ``power_down_request`` written 1
     - ``s_axi_bvalid`` rise
     - ``agg_isolated`` high
     - 1
     - ``core_clk``
   * - ``power_down_request`` written 1
     - ``s_axi_bvalid`` rise
     - ``in*_ready`` low
     - 2
     - ``core_clk``
   * - ``power_down_request`` written 0
     - ``s_axi_bvalid`` rise
     - ``agg_isolated`` low
     - 141
     - ``core_clk``
   * - ``power_down_request`` written 0
     - ``s_axi_bvalid`` rise
     - ``in*_ready`` high
     - 142
     - ``core_clk``

The rises of ``agg_isolated`` and ``in*_ready`` assume ``agg_power_good`` high, no power-down request
and no BIST start. After a reset they include the slot clear and the table clear, and after a rise of
``agg_power_good`` or a write of 0 the slot clear. After a pause of ``cfg_clk_out``, the AXI readys
rise at its first rise from the third ``core_clk`` edge after a ``core_rst_n`` rise, which can be the
first rise after the pin. A ``core_rst_n`` rise less than five ``core_clk`` cycles after a
``cfg_rst_n`` rise, with the pins never low together, can be held for up to two ``core_clk`` cycles.
The AXI readys then rise up to one ``cfg_clk_out`` rise later than the table gives, and
``agg_isolated`` and ``in*_ready`` up to two ``core_clk`` edges later. A core reset alone keeps a
response that the AXI port already offers, and the master can take it during the reset. A configuration
reset alone leaves ``in*_ready``, ``out_valid`` and ``agg_isolated`` as they were.

The AXI master must be reset by ``cfg_rst_n``: while the pin is low it offers no transfer, and it
abandons any access that it had open. The readys fall at the ``cfg_clk_out`` rise at which the
configuration reset arrives, and an access can still be taken at that rise. A pulse of the minimum
length arrives only after the pin has risen, so a master that offers a transfer at once may meet it
there. The port then keeps the parts of an access taken at that rise through the reset and carries
the access out afterwards, with its response. A write whose address or data comes after the reset
is completed by it. The parts taken at earlier rises belong to accesses that the master abandoned,
and they are dropped. A response to one of them can still be offered from the rise at which the
reset arrives until the next rise, and a master that follows the advice below does not take it. A
core reset does not drop the kept access: a register access is carried out as usual, and a table
access ends with SLVERR, as any table access that a core reset cuts. The port drops the kept parts
only when ``cfg_clk_out`` then stops for six ``core_clk`` cycles or more. The master offered the kept
access after ``cfg_rst_n`` rose, and a stop that follows such an access lasts at most four cycles,
whatever ``core_rst_n`` does, while every power-up stops the clock for six to eight. Because the port cannot tell a part taken before the pin fell
from one taken after it rose except by that rise, a master that keeps driving a transfer while the
pin is low can leave half a write in the port, which waits for its other half. We advise the master
to offer no transfer and take no response from the fall of ``cfg_rst_n`` until the third rise of
``cfg_clk_out`` after the pin rises.

Outcomes where requests meet
============================

Two lanes to one slice
   The slice's round-robin arbiter grants one lane a cycle, and the order between lanes is free.
   Contributions of one lane reach their slice in the order the lane accepted them. Two
   contributions from different lanes to one slot give the outcome of executing them in either
   order.

Back-to-back updates to one slot
   Every op sees the results of all ops that entered S0 before it, through a hold as well. The
   result equals executing the ops one at a time in the order they entered S0.

AXI table write against a lookup
   Every contribution uses either the whole old entry or the whole new one. A contribution accepted
   at or after the edge at which ``s_axi_bvalid`` rises uses the new entry. An earlier one may use
   either. Slots are not touched by a table write. A contribution that uses the new entry tests its
   count against the new size, and slots left OPEN in an old window are abandoned by the scanner.

AXI table read against a lookup
   The read does not change what any lookup returns.

Age-out against a late contribution
   They execute in S3 in the order they entered S0. If the contribution comes first it renews the
   stamp, and the check op finds the slot not aged and writes it back unchanged. If the check op
   comes first the slot is abandoned and stamped again, and the contribution is dropped as late, or
   re-arms the slot if its epoch is newer. A slot completes or is abandoned at most once for one arm.

Change of ``age_shift`` or ``age_limit``
   A write of ``age_limit`` applies to every check made from the third core cycle after the edge at
   which ``s_axi_bvalid`` rises. A write of ``age_shift`` sets the period of the ticks that follow. The
   stamps already written are kept.

Core reset in mid-traffic
   Everything in flight in the top and the slices is lost, including a completion in the output
   register, and the counters return to 0. ``in*_ready`` is low from the reset until both clears are
   done, and every table entry reads invalid afterwards.

Configuration reset in mid-traffic
   Contributions, completions, counters, tables and slots are not affected. An AXI access in flight
   gets no response. ``power_down_request``, ``age_shift`` and ``age_limit`` return to their reset values.
   Slices held down by a power-down request are therefore reset, cleared and released if
   ``agg_power_good`` is high. A BIST start that waits for the data clamps is dropped.

Power-down request or power-good loss in mid-traffic
   The data clamps close and ``in*_ready`` falls. Contributions that were accepted but have not reached
   a slice are discarded, uncounted. Those inside the slices are lost with the slices' reset or their
   rail. Completions and drop events still in the top's qualification stages or completion FIFOs when
   the sequencer closes the data side, two or three cycles after the pin falls, are discarded,
   uncounted. Those that reached the output register before then are delivered. Table contents are
   kept.

Power-good loss against a completion in flight
   A completion is delivered whole or not at all. Take E as the edge at which the top's completion
   register captures it from the slice (edge 10 of the latency table). If power-good falls at the
   pin before edge E, the clamps hold the completion back. If it falls between edges E and E + 1, the
   completion is discarded (in silicon the synchronizer may also let it through whole, since the
   fall then lies within one cycle of its sampling edge). If it falls after edge E + 1 and the merge
   takes the completion at once, it is delivered. Drop events follow the same rule and are counted
   only when delivered.

BIST against traffic
   A start waits until the data clamps are open and no test runs, with ``in*_ready`` low. When BIST
   starts ``in*_ready`` stays low. Each slice stops popping its request FIFO and lets S0 to S4
   drain, and the completions that they post are delivered. The slices then test their macros and
   clear their slots, and the top tests and clears its tables. Contributions that a lane has accepted
   but not yet looked up are dropped as unknown group after the table clear. Those already looked up
   execute against the cleared slots. All slot and table contents are lost, and AXI table accesses
   wait until the clears are done.

Core reset against an accepted table access
   The access ends with SLVERR, and ``rdata`` is 0 for a read. The configuration side ends a waiting
   access so when it sees the core reset, and an access still requested when the core leaves reset is
   answered SLVERR and not made. The tables are cleared anyway. A write of which only the address or
   only the data was taken when the core reset came is completed by its other half after the reset,
   made after the table clear and answered OKAY.

Configuration reset against an accepted table access
   An access that the core side has started completes there, and its response is dropped. An access
   that still waits for the table clear or BIST when the reset reaches the configuration side is
   withdrawn and not made. After a cut write the entry therefore holds either its value from before
   the write, which is the cleared entry once BIST has run, or the whole written one. The next access
   is carried out on its own, so a read after the reset returns the entry as it then stands and never
   takes the cut write's acknowledge.

Accounting
----------

Outside resets, power-downs and BIST, every accepted contribution is counted in exactly one drop
counter or sets its port's bit in its slot. While the senders keep the specification's sender rules,
that bit is delivered in exactly one completion, of kind 0 or 1, unless a newer epoch re-arms the
slot first. A re-arm discards the bits it finds with no completion and no count, so the counters
alone do not balance the accepted contributions, and a scoreboard must count the discarded bits as
well.
