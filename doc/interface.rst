Dazaifu-MAC interface
=====================

Dazaifu-MAC multiplies wide unsigned integers. You send two operands to a lane
over the AXI4-Stream input, the lane computes their full product, and the
product leaves on the AXI4-Stream output. Each lane works on one product at a
time and holds the operands of the next one, so you can keep every lane busy.
The AXI4-Lite port enables lanes, reports status and errors, counts products
and drives the interrupt.

The tile has ``LANES`` lanes, three in this build. Four is the only other
supported value. This document gives everything that you can see at the ports
and registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - (source)
     - Main clock, 1.1 GHz (909 ps). ``clk_main`` in the constraints.
   * - ``aresetn``
     - in
     - 1
     - async
     - Main reset, active low.
   * - ``lite_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low.
   * - ``lite_phase``
     - in
     - 1
     - ``clk_main``
     - Phase of the chip's 550 MHz clock. High in the main cycle before each
       of its rising edges, low in the other.
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_main``
     - Operand word.
   * - ``s_axis_tdest``
     - in
     - 3
     - ``clk_main``
     - Bits 2:1 select the lane, bit 0 the operand (0 for A, 1 for B).
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_main``
     - Last word of an operand.
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk_main``
     - Handshake.
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk_main``
     - Result word.
   * - ``m_axis_tid``
     - out
     - 2
     - ``clk_main``
     - Lane that computed the result.
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk_main``
     - Last word of a result.
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - ``clk_main``
     - Handshake.
   * - ``s_axil_*``
     - 
     - 
     - ``clk_lite``
     - AXI4-Lite subordinate, 12-bit address, 32-bit data, with ``wstrb``
       and without ``awprot`` and ``arprot``.
   * - ``irq``
     - out
     - 1
     - ``clk_lite``
     - Interrupt, active high level.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - Scan shift enable and test mode. Hold both low in normal operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk_scan``
     - Scan chains. Drive ``scan_in`` low in normal operation.
       ``scan_out`` is low while ``test_mode`` is low.

The AXI4-Lite signals are ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``,
``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``,
``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[11:0]``,
``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``,
``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and ``s_axil_rready``.

Clocks
------

All stream ports and ``lite_phase`` are sampled and driven on the rising edge
of ``clk``. The AXI4-Lite port and ``irq`` run on ``clk_lite``, which is
``clk`` with every other rising edge removed by a clock gate inside the tile.
The gate follows ``lite_phase``: ``clk_lite`` rises on exactly those ``clk``
edges on which the chip's 550 MHz clock rises, that is on the edge that ends
each main cycle in which ``lite_phase`` is high. ``lite_phase`` must
therefore alternate high and low on consecutive main cycles. The tile needs
two main cycles after ``lite_phase`` starts to alternate before ``clk_lite``
has the right phase. If ``lite_phase`` stays low, ``clk_lite`` stops.

Every AXI4-Lite input is sampled, and every AXI4-Lite output and ``irq``
changes, only on a rising edge of ``clk_lite``. Neither reset moves or stops
``clk_lite``.

Operands
--------

An operand is the sequence of stream words up to and including the word with
``s_axis_tlast`` high, 1 to 128 words long. Word ``k`` carries limb ``2k`` in
bits 31:0 and limb ``2k+1`` in bits 63:32, so an operand of ``w`` words has
the value

    sum over i of limb[i] * 2^(32 i),   i = 0 ... 2w - 1.

``s_axis_tdest`` of the first word of an operand selects its lane and whether
it is A or B. ``s_axis_tdest`` of the later words of the operand is ignored.
A word arrives on the ``clk`` edge of its ``s_axis`` handshake, and every
rule below that counts from the arrival of a first word counts from that
edge.

Pairing
~~~~~~~

For each lane, the k-th A and the k-th B that the lane accepts form its k-th
product (k counts from 0 after the main reset). Operands that are dropped
(see `Errors`_) are not counted. The two operands of a product can come in
either order, and words for other lanes can come between them, but one
operand's words are never interleaved with another's on the stream.

Order rule
~~~~~~~~~~

For each lane, no operand of product k+2 may be sent before both operands of
product k. Stated with counts: let ``na`` and ``nb`` be the numbers of A and
B operands that the lane has accepted. An A whose first word arrives while
``na >= nb + 2`` breaks the rule, and so does a B while ``nb >= na + 2``.
Such an operand is dropped (see `Errors`_).

Flow control
~~~~~~~~~~~~

Each lane has two halves in its A buffer and two in its B buffer. Product k
uses half ``k mod 2`` of each. A half is free again once the product that
used it has read it for the last time, which is before the product's result
starts to leave. A first word whose buffer (lane and A or B) has no free half
is taken and waits inside the tile, and ``s_axis_tready`` goes low, after at
most one more word, until that half is free. A word that waits at the head
of the input moves on one ``clk`` cycle after its half is free, at the
latest one ``clk`` cycle after the first word of the result of the product
that used that half is presented. Because there is only one stream, such a
word also holds back the words for every other lane behind it. ``s_axis_tready`` can also be low for single cycles while a lane
reads the buffer that the word is written to, and while the tile is in main
reset. Words that are dropped never wait on a buffer.

With the order rule kept, every word that waits is accepted once earlier
products of its lane finish, as long as their results are taken from the
output. If ``m_axis_tready`` stays low, the lanes stop when their results
cannot leave, and the stream input stops behind them.

Results
-------

A product of an A of ``wa`` words and a B of ``wb`` words is a result of
exactly ``wa + wb`` words, which hold the full product A x B with limb ``2k``
of the result in bits 31:0 of word ``k`` and limb ``2k+1`` in bits 63:32.
Words leave least significant first, ``m_axis_tlast`` is high on the last
word, and ``m_axis_tid`` gives the lane on every word. The upper words are
sent even when they are zero.

The words of one result leave back to back without words of another result
between them, although ``m_axis_tvalid`` can be low between them. Each lane
sends its results in the order of its products. Between lanes the order is
free, so a receiver must sort results by ``m_axis_tid``. (The tile serves the
lanes round-robin, one result at a time.)

``m_axis_tvalid``, once high, stays high with ``m_axis_tdata``,
``m_axis_tid`` and ``m_axis_tlast`` unchanged until ``m_axis_tready`` is high
on a rising edge of ``clk``, except in main reset.

No output depends combinationally on any input. Every stream input is
registered before it is used, and ``s_axis_tready`` comes from a register.

Throughput
~~~~~~~~~~

Each lane sustains one limb product a cycle in steady state. For a stream of
back-to-back products of two 2,048-bit operands (32 words each, 64 x 64
limbs) on every lane at once, with the operands of the next product sent
while the current one runs, and no operand of product k+2 sent before the
first word of product k's result, and ``m_axis_tready`` held high, the
interval between the last result words of two consecutive products of any
lane is at most 4,311 cycles of ``clk`` (0.95 limb products a cycle, 4,096
limb products each), and never more than 4,320, with ``LANES`` = 3. With
``LANES`` = 4 every product is still computed in 4,096 cycles, but a lane's
result can wait for the results of other lanes that leave first, 127 cycles
each, so that a single interval can exceed 4,320 cycles.

Errors
------

Errors never stall the stream. Each of the cases below drops words, accepts
them with ``s_axis_tready`` high without waiting on any buffer, and sets a
sticky bit in ``ERROR`` that names the cause and the lane (the lane field of
``s_axis_tdest``).

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Outcome
     - Bit
   * - Unknown lane: the lane field is ``LANES`` or more
     - The whole operand is dropped.
     - ``UNKNOWN_LANE[lane]``
   * - Disabled lane: the first word arrives while the lane's
       ``LANE_ENABLE`` bit is 0
     - The whole operand is dropped and not counted for pairing.
     - ``DISABLED[lane]``
   * - Order rule broken
     - The whole operand is dropped and not counted for pairing.
     - ``ORDER[lane]``
   * - Operand longer than 128 words
     - The first 128 words are kept and form the operand, words 129 onwards
       are dropped up to ``s_axis_tlast``. The write address never leaves the
       operand's half.
     - ``OVERLONG[lane]``

The checks are made on the first word of an operand, in the order of the
table. An operand that is dropped for one cause sets only that cause's bit.

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. ``s_axil_wstrb`` selects the bytes that a write changes. A
read or write to an address not in the table, including ``PRODUCT_COUNT`` of
a lane at or above ``LANES``, returns ``SLVERR`` (``2'b10``) and reads 0.
Every other access returns ``OKAY``. Address bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONFIG``
     - RO
     - ``LANES``
     - [3:0] number of lanes.
   * - 0x004
     - ``LANE_ENABLE``
     - RW
     - all lanes
     - [l] enables lane l, for l below ``LANES``. Reset value has a 1 for
       every lane.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [l] lane l is busy: it holds an accepted operand, computes a product or
       has result words to send. An operand is shown from the handshake of
       its first word, also while it waits behind another word. A dropped
       operand never shows its lane busy.
   * - 0x00C
     - ``INT_STATUS``
     - W1C, RO
     - 0
     - [l] ``DONE``: lane l has sent the last word of a result (W1C).
       [8] ``ERROR``: any bit of ``ERROR`` is set (RO; clear it in
       ``ERROR``).
   * - 0x010
     - ``INT_ENABLE``
     - RW
     - 0
     - [l] enables ``DONE`` of lane l, for l below ``LANES``. [8] enables
       ``ERROR``.
   * - 0x014
     - ``ERROR``
     - W1C
     - 0
     - [l] ``UNKNOWN_LANE``, [8 + l] ``OVERLONG``, [16 + l] ``ORDER``,
       [24 + l] ``DISABLED``, for lane field l = 0 ... 3.
   * - 0x100 + 4 l
     - ``PRODUCT_COUNT[l]``
     - RO
     - 0
     - Results of lane l whose last word has left the tile since the
       AXI4-Lite reset, modulo 2^32. Present for l below ``LANES``.

``irq`` is high while any bit of ``INT_STATUS`` and the same bit of
``INT_ENABLE`` are both set. It comes from a register on ``clk_lite``.

Handshakes
~~~~~~~~~~

The tile takes one write and one read at a time. A write is performed when
both its address and its data have been accepted, in either order or on the
same edge, and its response follows. A read's data is taken on the edge on
which its address is accepted. ``awready``, ``wready`` and ``arready`` stay
low until the previous response of their kind has been accepted. The tile
holds ``bvalid`` and ``rvalid`` high until they are accepted.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A read and a write of the same register accepted on the same ``clk_lite``
  edge: the read returns the value from before the write.
* A W1C write and a new event on the same bit in the same ``clk_lite`` cycle:
  the bit stays set.
* A write to ``LANE_ENABLE`` while a lane runs: a running product, and any
  product whose two operands were both accepted, finish and send their
  results. Clearing the bit only drops operands whose first word arrives
  afterwards. An operand already half received keeps loading. A product with
  one operand accepted keeps it and pairs it with the next accepted operand
  of the other kind. A new value applies to every operand whose first word
  arrives 4 or more ``clk`` cycles after ``bvalid`` of the write.
* ``DONE``, ``PRODUCT_COUNT`` and the ``ERROR`` bits are updated within 4
  ``clk_lite`` cycles after the event (the last result word's handshake, or
  the first word of the dropped operand). ``STATUS`` follows the lanes with a
  delay of at most 4 ``clk_lite`` cycles.
* A stream word and a lane's read on the same operand buffer: the read goes
  first and the word waits a cycle. Inside a lane, a bank that the
  accumulator needs is never given to carry resolution in the same cycle.
  Neither is visible at the ports except as a cycle of wait.

Resets
------

Both resets are asynchronous inputs. The tile synchronizes each of them to
``clk`` with two flip-flops. Every port behind a reset stops taking transfers
at most 6 ``clk`` cycles after the reset input falls, and can take them again
at the earliest 2 ``clk`` cycles after it rises. Hold each reset
low for at least 16 ``clk`` cycles, with ``clk`` running and ``lite_phase``
alternating. This covers the synchronizer, the latch of each clock gate and
at least two ``clk_lite`` edges. A reset may be asserted and released at any
point, including in the middle of any transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Main domain (stream ports, lanes)
     - AXI4-Lite domain (registers, ``irq``)
   * - ``aresetn`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` low while in reset. Every
       operand, product and result in flight is discarded, the buffers are
       emptied and the pairing counts start again from 0. An operand that was
       partly received is lost, and the next word after the reset starts a
       new operand. A result that was partly sent is not completed. An
       operand whose first word arrives on the second ``clk`` edge after
       ``aresetn`` falls, or later, may leave its ``ERROR`` bit unset. A last
       result word whose handshake completes is counted, also next to a
       reset.
     - Registers keep their values. ``STATUS`` reads 0 once the lanes are
       empty. Discarded products never set ``DONE``.
   * - ``lite_aresetn`` alone
     - Keeps running. Operands, products and results continue. The lanes see
       ``LANE_ENABLE`` at its reset value (all lanes enabled).
     - Every register takes its reset value, ``irq`` is low, and
       ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low
       while in reset. A transaction in progress is abandoned, so reset the
       controller with it. Events in the main domain while the lite domain
       is in reset are not recorded. An event on one of the first 4 ``clk``
       edges after ``lite_aresetn`` rises may be recorded or not, and every
       later event is recorded. ``STATUS`` can read 0 in the first 4
       ``clk_lite`` cycles after ``lite_aresetn`` rises.
   * - Both
     - As ``aresetn`` alone.
     - As ``lite_aresetn`` alone.

After a reset ends, a port may take a cycle or more to become ready.
``s_axis_tready`` is high again at the latest 4 ``clk`` cycles after
``aresetn`` rises, and the AXI4-Lite port takes a request at the latest 4
``clk_lite`` cycles after ``lite_aresetn`` rises. A transfer that you start
in the first cycle after the reset input rises simply waits for its
handshake.

Events crossing between the domains at the moment one of them enters reset
are lost in that domain: a ``DONE`` or error event is not recorded if the
lite domain enters reset before it arrives, and a change of ``LANE_ENABLE``
applies to the lanes as soon as the main domain leaves reset.

Test mode
---------

``scan_en`` and ``test_mode`` select scan shift (both high). In normal
operation hold both low and ``scan_in`` low. With ``test_mode`` low,
``scan_out`` is low.
