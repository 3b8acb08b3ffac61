DDRS interface
==============

This document gives what is seen at the ports and registers of ``ddrs`` in
release 1.1 and later, fully enough to verify the block from. The function behind the
stream ports is defined in the specification.

Ports
-----

Every port is registered at the block boundary, except ``s_axil_bready`` and
``s_axil_rready``, which enter the response handshake directly so that one
transfer is never answered twice (design review R4).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, synchronous
   * - ``axil_clk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, ``clk`` divided by 2 outside the block
   * - ``axil_rst_n``
     - in
     - 1
     - ``axil_clk``
     - south
     - AXI4-Lite reset, active low, synchronous
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - input sample valid
   * - ``s_axis_tdata``
     - in
     - 24
     - ``clk``
     - west
     - input sample, I in 11:0, Q in 23:12
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - output sample valid, low from every edge that samples ``rst_n`` low
   * - ``m_axis_tdata``
     - out
     - 24
     - ``clk``
     - east
     - output sample, I in 11:0, Q in 23:12
   * - ``epoch``
     - in
     - 1
     - ``clk``
     - south
     - epoch strobe from the chip timebase
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``axil_clk``
     - south
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``axil_clk``
     - south
     - write byte address
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``axil_clk``
     - south
     - write data handshake
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``axil_clk``
     - south
     - write data and byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``axil_clk``
     - south
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``axil_clk``
     - south
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``axil_clk``
     - south
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ``axil_clk``
     - south
     - read byte address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``axil_clk``
     - south
     - read data handshake
   * - ``s_axil_rdata``, ``s_axil_rresp``
     - out
     - 32, 2
     - ``axil_clk``
     - south
     - read data and response
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - scan chain outputs

``axil_clk`` is divided outside the block from the source of ``clk``, and its
rising edges coincide with every second rising edge of ``clk``. In the RTL
``scan_out`` is tied low and ``scan_in`` is unused; the scan chains are
stitched in the layout.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data and honours
``wstrb``. Addresses are word aligned; address bits 1:0 are ignored. A write to
a read-only or unmapped address, and a read of an unmapped address, is answered
with SLVERR and has no effect; such a read returns zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4444_5253
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``COMMIT``: 1 marks the shadow set complete; cleared by the copy
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``LOCKED`` (RO), bit 1 ``ODD_DROP`` (W1C), bit 2 ``APPLIED`` (W1C)
   * - 0x00C
     - ``INFO``
     - RO
     - see fields
     - bits 3:0 taps per branch T, bits 24:16 latency in ``clk`` cycles
   * - 0x010
     - ``CARRIER``
     - RW, shadow
     - 0
     - C, unsigned, 10 integer and 22 fraction bits
   * - 0x100 + 16k
     - ``DELAY_FRAC[k]``
     - RW, shadow
     - 0
     - fraction of the delay of subband k, unit 2^-32 subband sample
   * - 0x104 + 16k
     - ``DELAY_INT[k]``
     - RW, shadow
     - 0
     - bits 8:0 integer part of the delay of subband k
   * - 0x108 + 16k
     - ``RATE[k]``
     - RW, shadow
     - 0
     - bits 17:0 signed rate, unit 2^-32 subband sample per subband sample;
       reads return the value sign-extended to 32 bits
   * - 0x10C + 16k
     - ``PHASE[k]``
     - RW, shadow
     - 0
     - phase of subband k, unit 2^-32 cycle

k runs from 0 to 7. Unused bits of every register read as zero and ignore
writes, apart from the sign extension of ``RATE``. A write to ``STATUS`` is
answered with OKAY, and ``LOCKED`` ignores it. ``LOCKED`` is set while the
frame counter is locked: a read whose handshake is sampled at or after the
edge that samples input slot 0 returns ``LOCKED`` as 1, and one sampled at or
after the edge that samples ``rst_n`` low returns it as 0. ``ODD_DROP`` is
set when a valid arrives between two input slots. ``APPLIED`` is set by every
copy of the shadow set into the active set. Writing 1 to a W1C bit clears it;
a set event in the same cycle as the clear wins.

``COMMIT`` is set by writing 1 and cleared by writing 0 or by a copy. A copy
that clears ``COMMIT`` in the same ``axil_clk`` cycle as a write of 1 wins, so
that a set is never applied twice.

Shadow set, commit and epoch
----------------------------

1. While ``COMMIT`` is set, a write to ``CARRIER``, ``DELAY_FRAC``,
   ``DELAY_INT``, ``RATE`` or ``PHASE`` is answered with SLVERR and changes
   nothing. Software writes a set only while ``COMMIT`` is clear, then sets it.
2. An epoch strobe sampled while the core is out of reset arms the copy. The
   frame boundary that follows it, given by the delay accumulator's schedule,
   takes the decision: if ``COMMIT`` is set at that boundary, the whole shadow
   set is copied into the active set, ``COMMIT`` is cleared and ``APPLIED`` is
   set; the new set governs every subband from that subband frame on. Without
   ``COMMIT`` nothing is copied. Either way the epoch is consumed.
3. An epoch and a write of ``COMMIT`` in the same cycle: the write lands
   first if its response is given before the boundary, and the copy then takes
   place at that boundary.
4. An epoch and a shadow write in the same cycle: the shadow write is refused
   if ``COMMIT`` is set, and lands otherwise; in neither case can a copy take
   a half-written set, because a copy needs ``COMMIT``.
5. An epoch during the core reset is ignored, and a core reset also drops an
   epoch that is armed and not yet decided. A boundary during an AXI4-Lite
   reset copies nothing and consumes its epoch (section Cycle rules).

Cycle rules
-----------

Cycles below are counted in ``clk`` cycles; edge e is the rising edge at which
a port register samples an input, and cycle e is the cycle after it.
``axil_clk`` edges fall on every second ``clk`` edge.

.. list-table:: Stream and epoch
   :header-rows: 1

   * - Event
     - Rule
   * - Lock
     - The first ``s_axis_tvalid`` sampled high at an edge at which ``rst_n``
       is also sampled high is input slot 0, and ``LOCKED`` is set. This
       includes the first edge after the reset is released.
   * - Slots
     - Slot n is the edge 2n after slot 0. A slot without a valid carries a
       zero sample.
   * - Odd valid
     - A valid sampled between two slots is dropped and sets ``ODD_DROP`` at
       the next ``axil_clk`` edge two or three cycles later.
   * - Reset
     - ``s_axis_tvalid`` and ``epoch`` sampled while ``rst_n`` is sampled low
       are ignored. If ``rst_n`` is sampled low at edge e, ``m_axis_tvalid``
       is low in cycle e and stays low until the first valid output after the
       reset. This holds from release 1.1. In release 1.0 ``m_axis_tvalid`` can stay high for up to three cycles after
       ``rst_n`` is sampled low. After power-up, ``rst_n`` must be held low
       for at least 16 ``clk`` cycles, and ``axil_rst_n`` for at least 8
       ``axil_clk`` cycles, before any output is defined. The four-state
       simulation found every output known after 3 cycles.
   * - Latency
     - Output sample DB, the first valid output, is sampled by the receiver
       16T + 104 edges after the edge that sampled input slot 0 (200 at
       T = 6, 168 at T = 4).
   * - Epoch
     - An epoch sampled at edge e is decided at the first frame boundary in a
       cycle f > e. The frame boundary is the cycle ``frame_mark``, which lies
       3 cycles before the delay accumulator step of subband 0 of a frame, and
       29 cycles after the edge of slot 0 for frame 0. An epoch sampled at
       edge f itself waits for the next boundary, f + 8.
   * - Copy
     - At boundary f the copy takes place if ``COMMIT`` has been set at an
       ``axil_clk`` edge at or before edge f, and the new set governs the frame
       whose accumulator step follows 3 cycles later. The copy clears
       ``COMMIT`` and sets ``APPLIED`` at the ``axil_clk`` edge f + 2 or f + 3.
       A write of 1 to ``COMMIT`` landing at that edge loses to the clear.
       Shadow writes that land at or before that edge are refused; later ones
       are accepted.
   * - Core reset around a boundary
     - If ``rst_n`` is sampled low at edge r, no boundary decides from cycle r
       until the relock. A copy decided at an earlier boundary f still clears
       ``COMMIT`` and sets ``APPLIED`` at f + 2 or f + 3, and the reset then
       clears the active set.

.. list-table:: AXI4-Lite slave
   :header-rows: 1

   * - Event
     - Rule
   * - Write handshake
     - The slave waits until both AWVALID and WVALID have been seen and then
       asserts AWREADY and WREADY together for one ``axil_clk`` cycle, two
       cycles after the later valid was first presented.
   * - Write
     - The register changes, and BVALID is asserted, two ``axil_clk`` cycles
       after the handshake. BVALID is held until BREADY.
   * - Read
     - ARREADY is asserted two ``axil_clk`` cycles after ARVALID is presented,
       and RVALID with RDATA two cycles after the handshake. RDATA holds the
       register state of the cycle after the handshake, so a write whose
       handshake is in the same cycle returns the old value and one a cycle
       earlier returns the new value.
   * - One at a time
     - No AWREADY or WREADY is asserted while BVALID is high, and no ARREADY
       while RVALID is high, so one request never gets two responses.
   * - AXI4-Lite reset
     - If ``axil_rst_n`` is sampled low at edge e, the slave, the shadow set,
       ``COMMIT``, ``ODD_DROP`` and ``APPLIED`` are cleared at the next
       ``axil_clk`` edge, e + 2, and every ready and valid output is low from
       then until two cycles after a request is presented after the reset. A
       boundary in a cycle from the ``axil_clk`` edge that samples
       ``axil_rst_n`` low to the edge that samples it high again copies
       nothing, and its epoch is consumed. Set events of ``ODD_DROP`` and
       ``APPLIED`` at the ``axil_clk`` edges from the one that clears them to
       the one that samples ``axil_rst_n`` high are lost.

``LOCKED`` follows the core reset. ``ODD_DROP`` and ``APPLIED`` are kept by a
core reset and cleared by an AXI4-Lite reset.

Simultaneous requests
---------------------

Reads and writes are served independently. A read and a write of the same
register whose handshakes complete together return the value before the write.
AW and W may arrive in either order or together; the write takes place once
both have been accepted. No SRAM word is read and written in the same cycle,
because each SRAM has fixed read and write cycles (see the specification).
