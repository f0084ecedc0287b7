Chamois-SIC interface
=====================

The block has a sample interface on its south edge, a register port and scan
on its west edge, and nothing else. The partition ``chamois_chain`` has all its
ports on its south edge.


Top-level ports
---------------

South edge, west to east, in the front end's pin order.

===================  =====  ======  ===========================================
Port                 Dir    Width   Function
===================  =====  ======  ===========================================
``tx_valid``         in     1       transmit samples valid, one cycle per sample
``rx_valid``         in     1       receive samples valid, with ``tx_valid``
``cancel_valid``     out    1       cancelled samples valid
``tx_data``          in     192     chain k: bits 24k+23:24k, I in 23:12
``rx_data``          in     192     as ``tx_data``
``cancel_data``      out    192     as ``tx_data``
===================  =====  ======  ===========================================

On the pins, chain k's ``tx_data``, ``rx_data`` and ``cancel_data`` slices
stand together, chain 0 to the west, I before Q. The pin-order file lists every
bit.

West edge, south to north.

===================  =====  ======  ===========================================
Port                 Dir    Width   Function
===================  =====  ======  ===========================================
``clk``              in     1       core clock, 983.04 MHz
``rst_n``            in     1       core reset, active low, asynchronous assert
``reg_clk``          in     1       register port clock, 122.88 MHz
``reg_rst_n``        in     1       register port reset, active low
``reg_req``          in     1       request
``reg_write``        in     1       1 for a write
``reg_addr``         in     12      byte address, bits 1:0 ignored
``reg_wdata``        in     32      write data
``reg_ack``          out    1       acknowledge
``reg_rdata``        out    32      read data, valid while ``reg_ack`` is high
``scan_enable``      in     1       scan shift enable
``shift_clk``        in     4       tester shift clocks
``scan_in``          in     34      chain k of partition c is bit 4c+k,
                                    bits 32 and 33 are the top's
``scan_out``         out    34      as ``scan_in``
===================  =====  ======  ===========================================

Sample interface
~~~~~~~~~~~~~~~~

* ``tx_valid`` and ``rx_valid`` are high together for one ``clk`` cycle per
  sample, at least 32 cycles apart. The samples of all eight chains arrive
  together.
* ``cancel_valid`` is high for one cycle per sample, 5 cycles after the
  ``rx_valid`` of that sample, with all eight cancelled samples.
  ``cancel_data`` holds its value until the next sample.
* Samples that arrive while the core is in reset are dropped. Samples that
  arrive during a full clear or BIST are passed through, ``cancel_data``
  equal to ``rx_data``, and are not counted as frame samples.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake in the ``reg_clk`` domain.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack`` when the access is done; read data is valid
   with it.
3. The host lowers ``reg_req``; the block then lowers ``reg_ack``.

A new request may start once ``reg_ack`` is low. An access is acknowledged
within 16 ``reg_clk`` cycles of ``reg_req`` at 8.138 ns. A WEIGHT read can
take up to 32 ``clk`` cycles more, and one during BIST waits for its end. Reads
of unmapped addresses return zero, and writes to them are ignored. Bits outside
the fields read as zero, and writes to them are ignored. Writes to read-only
fields are ignored.


Registers
---------

Addresses ``0x000`` to ``0x0FF`` are the top's. Chain ``c`` has
``0x100*(c+1)`` to ``0x100*(c+1) + 0xFF``.

Top registers
~~~~~~~~~~~~~

=======  ================  ====  ==============================================
Address  Name              Type  Fields
=======  ================  ====  ==============================================
0x000    ID                RO    0x4348_4D53
0x004    CONTROL           RW    [7:0] adapt enable per chain (reset 0xFF);
                                 [8] BIST_START (write 1 starts, reads 0)
0x008    STATUS            RO    [0] running (0 from a core reset or
                                 BIST_START until the first frame starts),
                                 [1] full clear busy (any chain),
                                 [2] BIST busy, [3] BIST done (cleared by
                                 BIST_START), [4] BIST pass (all 48 macros)
0x00C    FRAME             RO    frames started since reset, 32 bits
0x010    OVERRUN           RW1C  [7:0] sticky overrun flag per chain, cleared
                                 only by writing 1 to its bit. The chain's
                                 STATUS[3] reads the same flag.
0x014    TEST              RW    [0] scan mode (see Scan mode)
0x040    RX_POWER0..7      RO    at 0x040 + 8c: sum of ``I^2 + Q^2`` of
                                 chain c's receive samples over the last
                                 complete frame, saturating at 2^32 - 1
0x044    CANCEL_POWER0..7  RO    at 0x044 + 8c: the same for cancelled samples
=======  ================  ====  ==============================================

Chain registers
~~~~~~~~~~~~~~~

Offsets from the chain's base.

=======  ==============  ====  ==============================================
Offset   Name            Type  Fields
=======  ==============  ====  ==============================================
0x00     CONFIG          RW    [3:0] forgetting exponent m, read as written,
                               used clamped to 3..8 (reset 6)
0x04     DELTA           RW    initial diagonal, entry format, not
                               negative, so bit 31 must be 0 (reset 0.125)
0x08     DELAY0          RW    [5:0] D_0, [13:8] D_1, [21:16] D_2,
                               [29:24] D_3, read as written, used clamped
                               to 2..60 (reset 2)
0x0C     DELAY1          RW    D_4 to D_7 alike
0x10     STATUS          RO    [0] clear busy, [1] BIST busy, [2] BIST done,
                               [3] overrun (the chain's bit of the top's
                               OVERRUN), [15:8] updates in the last
                               complete frame, [31:16] swaps since reset
0x14     BIST            RO    [5:0] fail per macro (history, factor 0-2,
                               weight 0-1), [13:8] done per macro, 0 from
                               a core reset until the first BIST
0x18     BIST_ADDR0..5   RO    at 0x18 + 4m: first failing address of macro
                               m, 0 unless macro m failed in the last BIST
0x40     WEIGHT_I0..23   RO    at 0x40 + 8t: active weight t, I, sign-extended
0x44     WEIGHT_Q0..23   RO    at 0x44 + 8t: active weight t, Q, sign-extended
=======  ==============  ====  ==============================================

Requests that meet
~~~~~~~~~~~~~~~~~~

==============================  ==============================================
Case                            Outcome
==============================  ==============================================
Weight read against the MAC     The MAC has priority. The read waits for a
                                free cycle of the weight macro, at most 32
                                cycles.
Weight read against the swap    The read returns the active bank at the cycle
                                of its macro access, old or new; the order is
                                free.
Weight read during a flush      The flush writes the shadow bank only. The
                                read returns the active bank.
Register access during a clear  Accepted. WEIGHT reads return zero once the
or BIST                         clear has written the word. A WEIGHT read
                                held by BIST may return the memory test's
                                last pattern if the clear has not yet
                                written the word. CONFIG and DELTA writes
                                take effect as for a running chain, and a
                                DELTA write during a clear may reach none,
                                some or all of its diagonal entries. A DELAY
                                write that lands before a full clear ends is
                                put in force at the end of that clear, and
                                the first frame then runs no factor clear
                                for it. A DELAY write during a factor clear
                                takes effect as during a frame.
DELAY write during a frame      Takes effect at the next frame's sample 0.
CONFIG write during a pass      Passes in flight keep the old m; the new m is
                                used from the next pass that starts.
BIST_START while BIST runs      Ignored.
Core reset during an access     The access is held and done after the reset.
                                An access that the core finished before the
                                reset reached it can still be acknowledged
                                up to 4 ``reg_clk`` cycles after the fall of
                                ``rst_n``, and a write among them is then
                                undone by the reset.
Register reset during an        The access is done whole or not at all. A
access                          write is done within 64 ``clk`` cycles of the
                                fall of ``reg_rst_n`` (``reg_clk`` at 8.138
                                ns).
==============================  ==============================================

Scan mode
~~~~~~~~~

TEST[0] enters scan test. Once set, writes to TEST are ignored, and only
``rst_n`` clears it. With TEST[0] set, ``reg_clk`` reaches the register port
only as capture pulses, so an access advances only with capture bursts. The scan-mode bit, its reset synchroniser and the capture
controllers are not on any scan chain.


Partition ports
---------------

All on the south edge. The top registers every signal at both ends.

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
``clk``            in     1      partition clock from the top's mux
``rst_n``          in     1      synchronous reset, active low
``scan_enable``    in     1      scan shift enable
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
``txb_data``       in     24     broadcast transmit sample
``txb_index``      in     3      its transmitter
``txb_valid``      in     1      beat valid; 8 beats per sample, index 0 to 7
``rx_data``        in     24     receive sample
``rx_valid``       in     1      receive sample valid
``cancel_data``    out    24     cancelled sample
``cancel_valid``   out    1      one cycle after ``rx_valid``
``cfg_req``        in     1      register request, one-cycle pulse
``cfg_write``      in     1      1 for a write
``cfg_addr``       in     8      byte offset
``cfg_wdata``      in     32     write data
``cfg_ack``        out    1      one-cycle pulse, access done
``cfg_rdata``      out    32     read data with ``cfg_ack``
``adapt_enable``   in     1      adaptation enabled; gates update, flush
                                 and swap, while ``adapt_frame`` always acts
``adapt_frame``    in     1      with ``rx_valid``: the next sample is frame
                                 sample 0
``adapt_update``   in     1      with ``rx_valid``: the next sample is an
                                 update sample
``adapt_flush``    in     1      with ``rx_valid``: flush after the last update
``adapt_swap``     in     1      with ``rx_valid``: swap before the next sample
``adapt_ready``    out    1      no clear pass and no BIST running
``adapt_overrun``  out    1      one-cycle pulse at a missed swap
``bist_start``     in     1      one-cycle pulse
``bist_busy``      out    1      BIST running
``bist_pass``      out    1      all six macros passed, valid when not busy
=================  =====  =====  ============================================

The transmit beats of sample ``n`` and ``rx_valid`` of sample ``n`` reach the
partition within 12 cycles of each other. After a reset or BIST, the sample
that carries the first ``adapt_frame`` is itself frame sample 0. The commands on ``adapt_*`` refer to
the sample after the one that ``rx_valid`` carries, because that sample's
replica is computed during the current sample period.
