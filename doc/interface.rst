Bearing-MOCO interface
======================

This is what is seen at the ports and registers of ``moco`` and of its lane
``moco_lane``. Function and number formats are in *Bearing-MOCO
specification*.

Top ports
---------

=============================  ====  =====  ===========================================
port                           dir   width  use
=============================  ====  =====  ===========================================
``clk``                        in    1      core clock, 100 MHz
``rst_n``                      in    1      core reset, active low
``s_axis_sample_tvalid``       in    1      sample stream
``s_axis_sample_tready``       out   1
``s_axis_sample_tdata``        in    32     Q in 31:16, I in 15:0
``s_axis_sample_tlast``        in    1      last sample of a ping
``s_axis_header_tvalid``       in    1      header stream
``s_axis_header_tready``       out   1
``s_axis_header_tdata``        in    64     one header term a beat
``s_axis_header_tlast``        in    1      last beat of a header
``m_axis_out_tvalid``          out   1      output stream
``m_axis_out_tready``          in    1
``m_axis_out_tdata``           out   32     Q in 31:16, I in 15:0
``m_axis_out_tlast``           out   1      last bin of a line
``m_axis_out_tuser``           out   1      first bin of a line
``hclk``                       in    1      AHB-Lite clock, 50 MHz
``hresetn``                    in    1      AHB-Lite reset, active low
``hsel``                       in    1
``haddr``                      in    12     byte address within the block
``htrans``                     in    2
``hwrite``                     in    1
``hsize``                      in    3      only 3'b010 (word) is accepted
``hwdata``                     in    32
``hready``                     in    1
``hreadyout``                  out   1
``hresp``                      out   1
``hrdata``                     out   32
``test_mode``                  in    1      static; bypasses reset synchronizers, opens clock gates' test enable
``scan_en``                    in    1      scan shift enable
``scan_in``                    in    11     chain inputs
``scan_out``                   out   11     chain outputs
``bist_en``                    in    1      memory test mode; changes only while ``rst_n`` is low
``bist_done``                  out   1      every engine finished
``bist_fail``                  out   1      some engine saw a mismatch
=============================  ====  =====  ===========================================

Scan chains by port bit: 0 and 1 on ``clk`` at the top, 2 on ``hclk`` at the
top, 3 and 4 in ``u_lane0``, 5 and 6 in ``u_lane1``, 7 and 8 in
``u_lane2``, 9 and 10 in ``u_lane3``. In the RTL the scan outputs are tied
low; the chains are stitched in the layout.

Streams
-------

Both inputs and the output follow AXI4-Stream: a beat passes on a rising edge
of ``clk`` with ``tvalid`` and ``tready`` high. ``tvalid`` may wait for
``tready``. A stalled output holds ``tdata``, ``tlast`` and ``tuser``
stable. There is no ``tkeep`` or ``tstrb``.

Registers
---------

32-bit registers, byte addresses within the block. Only word transfers
(``hsize`` = 2) to the addresses below are accepted; any other transfer gets
a two-cycle ERROR response and changes nothing, and ``hrdata`` is then zero.
Every register but ``ID`` sits in the ``clk`` domain behind the four-phase
bridge, so an access to it takes several wait states.

========  ============  ======  ============  =====================================
address   name          access  reset         content
========  ============  ======  ============  =====================================
0x000     ID            RO      0x4D4F_4331   block identifier
0x004     CTRL          RW      0             0 ENABLE; 1 END_TRACK (write 1, reads 0)
0x008     STATUS        RO      0             0 RUNNING; 1 DONE; 2 ENDING; 3 BIST_DONE; 4 BIST_FAIL
0x00C     ERROR         RW1C    0             0 SAMPLE_EARLY; 1 SAMPLE_LATE; 2 HEADER_SHORT; 3 HEADER_LONG; 4 PING_LOST; 5 DELAY_CLAMP
0x010     PING_LEN      RW      2048          N, bins a ping, the whole word: 64 to 2,048, a multiple of 8
0x014     GRID_START    RW      0             G_0, Q16.16 spacings
0x018     GRID_STEP     RW      0x0001_0000   grid spacing, Q16.16 spacings
0x01C     GRID_COUNT    RW      0             lines in a track, 15:0
0x020     PING_COUNT    RO      0             pings written in this track, 15:0; 0 while ENABLE is clear
0x024     LINE_COUNT    RO      0             lines output in this track, 15:0; 0 while ENABLE is clear
0x800     KERNEL[0]     RW      none          kernel word 0 in 15:0, Q1.15
...       ...
0xFFC     KERNEL[511]   RW      none          kernel word 511
========  ============  ======  ============  =====================================

Unused bits read as zero and ignore writes, except in PING_LEN, where the
whole written word is the value. STATUS bits:

- RUNNING, DONE and ENDING are not defined while ``bist_en`` is high,
  because ENABLE then starts no track.
- RUNNING: ENABLE is set and DONE is not.
- DONE: GRID_COUNT lines have left in this track.
- ENDING: END_TRACK was written and the track is not done.
- BIST_DONE, BIST_FAIL: copies of the pins.

PING_COUNT, LINE_COUNT and the RUNNING, DONE and ENDING bits read 0 while
ENABLE is clear, so a track's counts are read before ENABLE is cleared.
While ``bist_en`` is high, ENABLE reads back as written and starts nothing.

Access rules
------------

- PING_LEN, GRID_START, GRID_STEP and GRID_COUNT are written only while
  ENABLE is clear. A write while it is set gets ERROR and leaves the
  register unchanged.
- The whole written word is the PING_LEN value, and a PING_LEN write whose
  value is not a multiple of 8 from 64 to 2,048 gets ERROR and leaves the
  register unchanged.
- KERNEL is read and written only while ENABLE is clear and ``bist_en`` is
  low; otherwise ERROR.
- A write to a read-only register is ignored and gets OKAY.
- Writing ERROR clears the bits written as 1. An error of the same kind in
  the same cycle wins, and its bit stays set.
- END_TRACK is taken only when ENABLE was already set before the write, so
  a write that sets both starts a track without ending it.
- A kernel word whose write is cut by a core reset holds an undefined value,
  and every other kernel word keeps its value.

Outcomes where requests meet
----------------------------

=========================================  ====================================================
case                                       outcome
=========================================  ====================================================
kernel write against the weight fetch      cannot meet: the kernel is open to AHB only while
                                           ENABLE is clear, and the fetch runs only while it is set
AHB access while ``rst_n`` is low          ERROR for every register but ID, which reads normally
configuration write during a ping          ERROR while ENABLE is set; the ping is unaffected
access in flight when ``rst_n`` asserts    completes with ERROR, or with OKAY if the core
                                           completed it just before the reset; a register write
                                           may or may not have taken effect, and the register is
                                           then at its reset value (``rst_n`` low for at least
                                           four ``hclk`` periods)
access in flight when ``hresetn`` asserts  the transfer is abandoned by the AHB protocol; a core
                                           register write takes effect completely or not at all
first cycle after ``rst_n`` ends           the core is not out of reset until its synchronizer
                                           releases: streams stay not ready and AHB gets ERROR
                                           until then, then normal operation from reset values
first cycle after ``hresetn`` ends         a transfer presented then is captured, held with wait
                                           states until the slave is out of reset, and completed
``bist_en`` high with traffic offered      streams not ready, output idle, kernel ERROR; other
                                           registers work
END_TRACK while a ping is being written    the ping completes; no later ping or header is taken
ENABLE cleared during a track              the datapath resets and the track is abandoned;
                                           configuration registers keep their values
header and sample of one ping              free order at the ports; the ping's first sample is
                                           accepted only once its header is complete, or
                                           without one when a lost header drops the ping
headers and samples after a framing error  free order as above; pairing as in the
                                           specification (Framing, Recovery), and neither
                                           stream stalls for good unless a frame has a
                                           spurious early ``tlast``, a frame stops without
                                           ``tlast`` before its length, or a source that
                                           holds ping k until header k has been taken
                                           sends header k+1 before ping k has started
=========================================  ====================================================

Lane ports
----------

The lane's signals are registered on both sides of its boundary, except the
write bus, which the top drives from the rotator's output register and the
lane registers beside its pins. Bus signals shared by the four lanes are
driven from one top register each, and each lane has its own ``wr_valid``
and ``out_credit``.

=================  ====  =====  ==================================================
port               dir   width  use
=================  ====  =====  ==================================================
``clk``            in    1      core clock
``rst_n``          in    1      datapath reset from the top, synchronous to ``clk``
``wr_valid``       in    1      write a sample this cycle
``wr_slot``        in    4      ring slot
``wr_bin``         in    9      local bin, 0 to 511
``wr_data``        in    32     rotated sample
``line_valid``     in    1      start a line; makes the next weight set current
``line_ready``     out   1      the lane can take a line start
``line_slot``      in    4      window start slot
``line_pairs``     in    8      local bin pairs in the line, less one (N/8 - 1)
``weight_valid``   in    1      write one weight of the next set
``weight_tap``     in    4      tap index, 0 to TAPS-1
``weight_data``    in    16     Q2.14
``out_valid``      out   1      one output bin, local bins in order
``out_data``       out   32     Q in 31:16, I in 15:0
``out_credit``     in    1      one merge entry freed at the top
``bist_en``        in    1      memory test mode
``bist_done``      out   1
``bist_fail``      out   1
``test_mode``      in    1
``scan_en``        in    1
``scan_in``        in    2
``scan_out``       out   2
=================  ====  =====  ==================================================

A lane sends each bin on ``out_valid`` one edge after rounding it. The merge
keeps four entries for each lane, and the lane times the last read of each
bin on the ``out_credit`` pulses so that at most three of its bins are ever
sent or in flight and not yet credited (*Bearing-MOCO specification*, Lane
operation). A pulse must follow the merge taking the lane's oldest bin not
yet taken. The pulse reaches the lane's pin one edge
after the merge's credit register, and the bound from last tap read to
output rests on that path. The top writes at most one sample into a lane
every four cycles, and writes all TAPS weights of a line before its
``line_valid``.

``line_ready`` looks ahead. It rises on the edge that requests the last read
of bin 2k of the line's last pair, one cycle before that read. A start must
take at least two edges from the lane's output register back to its input
register, so that it lands after that bin has sampled its weights, and the
lane keeps one line every N cycles only if the start takes at most five
edges at TAPS 6 and 8 and at most two at TAPS 10 and 12. At TAPS 6 and 8 a
start that the regrid controller sends passes the top register reading
``line_ready``, the ``line_valid`` register and the lane port, and a start
held in the top passes one register on ``line_ready`` and the lane port. At
TAPS 10 and 12 every start is held in the top and passes only the lane port.
Lane l receives its ``line_valid`` at least one cycle after lane l-1.
