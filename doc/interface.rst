Manaus-EC interface guide
=========================

This guide gives what is seen at the ports and registers of ``manaus_ec``,
release 2.0. The ports are those of releases 1.1 and 1.2, and the register
map and ``ID`` are release 1.2's: release 2.0 is release 1.2's function built
again from a fresh synthesis, and nothing at its ports changes. The timing of
the residual, the context switch and the commands in the core is defined in
the Manaus-EC specification, and this guide refers to its sections by title.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.024 GHz, or 1.1264 GHz in the fast grade
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, held at least three ``pclk`` periods
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - Receive pair valid
   * - ``rx_data``
     - in
     - 24
     - ``clk``
     - Receive pair, 12-bit samples, earlier sample in bits 11:0
   * - ``ref_data``
     - in
     - 24
     - ``clk``
     - Downstream reference pair, earlier sample in bits 11:0
   * - ``frame_strobe``
     - in
     - 1
     - ``clk``
     - Upstream frame boundary, one cycle
   * - ``frame_group``
     - in
     - 6
     - ``clk``
     - Transmission group of the new frame, with the strobe
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - Residual pair valid
   * - ``res_data``
     - out
     - 28
     - ``clk``
     - Residual pair, 14-bit samples in quarter-LSB units, earlier in 13:0
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, word aligned
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Transfer done
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer failed, valid with ``pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in function
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - Scan chain inputs (chain 7 on ``pclk``)
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - Scan chain outputs, low in the RTL

The receive, reference and frame inputs are registered at the pins and the
residual outputs come from registers at the pins.

APB transfers
-------------

The APB unit is an APB3 slave. It samples ``psel``, ``penable``, ``pwrite``,
``paddr`` and ``pwdata`` on ``pclk``. A transfer to the APB unit's own
registers, to an unmapped or misaligned address, or to a core register while
the core is in reset, completes in its first access cycle. A transfer to a
core register holds ``pready`` low until the core has executed the command,
which takes about four ``pclk`` cycles when the core can execute it at once.
A testbench should allow 40 ``pclk`` cycles.

``pslverr`` is set for an unmapped address, for an address with
``paddr[1:0]`` not zero, for any core register while the APB unit sees the
core in reset, and for an outstanding core access that the core reset ends.
Writes to read-only registers are ignored without an error. ``prdata`` is
zero except in the cycle in which a read completes without error.

The APB unit is in reset while ``presetn`` is low, and the ``pclk`` edge
that first samples ``presetn`` high and the next one are still in reset. In
reset the unit holds ``pready``, ``pslverr`` and ``prdata`` low and does not
answer ``psel``. A transfer whose access phase is first sampled at the third
edge or later is served normally. A transfer that the bus holds through the
reset is served as one whose access phase starts in the first cycle after it.
A ``presetn`` pulse that no ``pclk`` edge samples holds ``pready``,
``pslverr`` and ``prdata`` low while it lasts and leaves no reset behind: the
next edge finds the unit as if there had been no pulse. A transfer that the
master drops in such a pulse is cut off as in a lone ``presetn``, with the
rule below.

The core command of a transfer that ``presetn`` cuts off runs once or not at
all. After a lone ``presetn``, if that command is still outstanding, the next
transfer to a core register waits until it has executed.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO, APB
     - 31:0
     - 0x4D454302
     - Block identity and version. Version 2 marks the presence of
       ``SATURATED``; releases 1.2 and 2.0 read 0x4D454302, and release
       1.1, which has no ``SATURATED``, reads 0x4D454301.
   * - 0x004
     - ``APB_STATUS``
     - RO, APB
     - 0
     - 1 while the APB unit sees ``rst_n`` low. ``presetn`` alone leaves it.
     - Core in reset, as the APB side sees it
   * - 0x010
     - ``DELAY``
     - RW
     - 6:0
     - 0
     - Bulk delay ``D`` in clocks
   * - 0x014
     - ``LMS_CTRL``
     - RW
     - 0, 7:4
     - 0, 8
     - LMS enable; ``mu_shift``
   * - 0x018
     - ``RLS_CTRL``
     - RW
     - 0, 6:4
     - 0, 3
     - Capture enable; ``lambda_shift``
   * - 0x020
     - ``NOTCH_CTRL``
     - WO
     - 19:0, 20, 21, 29:24
     - --
     - Frequency word, enable, notch, group. Reads as 0.
   * - 0x030
     - ``ROW_SEL``
     - RW
     - 3:0, 13:8
     - 0
     - Word of the state vector; group
   * - 0x034
     - ``ROW_DATA``
     - RW
     - 31:0
     - --
     - Word ``ROW_SEL.word`` of group ``ROW_SEL.group``'s state
   * - 0x040
     - ``LIVE``
     - RO
     - 5:0, 8
     - 0
     - Live group; a group is live
   * - 0x044
     - ``DROPPED``
     - RO, write clears
     - 15:0
     - 0
     - Strobes dropped by a busy sequencer, saturating
   * - 0x048
     - ``SKIPPED``
     - RO, write clears
     - 15:0
     - 0
     - Captures skipped for want of a free buffer, saturating
   * - 0x04C
     - ``RESULTS``
     - RO, write clears
     - 15:0, 31:16
     - 0
     - Notch results applied; notch results discarded, each saturating
   * - 0x050
     - ``WRITTEN0``
     - RO
     - 31:0
     - 0
     - Written flags of groups 0 to 31
   * - 0x054
     - ``WRITTEN1``
     - RO
     - 31:0
     - 0
     - Written flags of groups 32 to 63
   * - 0x058
     - ``SATURATED``
     - RO, write clears
     - 15:0
     - 0
     - Residual samples clipped to 14 bits since the last clear, saturating

Bits not listed read 0, and writes to them are ignored.

All registers but ``ID`` and ``APB_STATUS`` are core registers. Their timing
is given in the specification's section on APB commands in the core.

``ROW_DATA`` reads and writes bits ``32w+31`` to ``32w`` of the group's
512-bit state vector (layout in the specification's section on the context
row). For the live group this is the live state, for any other group its
row, which reads as zero until it is written. Writing a word that holds a
notch's fields or enable discards that notch's results for the group that are
in flight, as a ``NOTCH_CTRL`` write does.

``SATURATED`` counts every valid residual sample that is clipped to 0x1FFF or
0x2000 on ``res_data``, so it can add two in one clock. The count holds at
0xFFFF until you clear it with a write of any value. ``rst_n`` clears it, and
``presetn`` alone does not. The exact rule and the cycles that a clear loses
are in the specification's section on the saturation count. Releases 1.2 and
2.0 have ``SATURATED`` at the same address with the same behaviour. Release
1.1 has none, and there an access to 0x058 ends with ``pslverr`` as for any
unmapped address, so read ``ID`` first if your software must also run on
release 1.1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Switch and a software or write-back row access
     - The switch has the port in its cycles. A row access starts only when
       the sequencer is idle; one that started the cycle before completes
       first.
   * - Write-back and software want the port in one cycle
     - The write-back starts first, software waits.
   * - Software and write-back write the live state in one cycle
     - Software wins on the fields it writes, and a notch result that it
       discards is not written.
   * - Software write to a tap in a cycle with an LMS update
     - Software wins.
   * - Strobes 1 or 2 cycles after an accepted strobe
     - Dropped and counted; the switch in progress completes.
   * - Strobes 3 to 6 cycles after an accepted strobe
     - Accepted. The shorter frame has no pair 6, so it has no capture and
       no LMS update.
   * - A strobe naming the live group
     - Accepted as a frame boundary; no read, load or save.
   * - Capture decision with no free buffer
     - Skipped and counted; the group keeps its amplitude.
   * - Software write to a group whose burst is in flight
     - That notch's result is discarded and counted.
   * - APB access during or right after a reset
     - See APB transfers above.
   * - Counter clear and count in one cycle
     - Cleared, and the count of that cycle is lost.

Integration
-----------

Placement, supply, clocking, port budgets, scan and the hand-off views are
described in the Manaus-EC integration notes.
