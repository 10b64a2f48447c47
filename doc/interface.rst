.. ----------------------------------------------------------------
.. interface.rst  Firetail-TRG ports and registers
.. ----------------------------------------------------------------

=======================
Firetail-TRG interfaces
=======================

1 Ports
=======

The block has the ports below. Every input is driven by ``sg13g2_buf_4``
and every output is loaded with 10 fF. Budgets are in mode ``func`` unless
the row says otherwise.

==================  =====  =====  ===========  =====  =========================================
Port                Dir    Width  Clock        Edge   Budget and use
==================  =====  =====  ===========  =====  =========================================
``adc_sample``      in     384    core_clk     south  input 2.7 ns; channel c in bits 12c+11..12c
``rec_data``        out    64     core_clk     south  output 3.0 ns; record beat
``rec_valid``       out    1      core_clk     south  output 3.0 ns
``rec_last``        out    1      core_clk     south  output 3.0 ns; high on the second beat
``rec_ready``       in     1      core_clk     south  input 3.0 ns
``core_clk``        in     1                   south  centre of the south edge
``core_rst_n``      in     1      async        north  active low
``apb_pclk``        in     1                   north
``apb_presetn``     in     1      async        north  active low
``apb_paddr``       in     12     apb_pclk     north  input 11 ns; byte address
``apb_psel``        in     1      apb_pclk     north  input 11 ns
``apb_penable``     in     1      apb_pclk     north  input 11 ns
``apb_pwrite``      in     1      apb_pclk     north  input 11 ns
``apb_pwdata``      in     32     apb_pclk     north  input 11 ns
``apb_prdata``      out    32     apb_pclk     north  output 11 ns
``apb_pready``      out    1      apb_pclk     north  output 11 ns
``apb_pslverr``     out    1      apb_pclk     north  output 11 ns
``scan_en``         in     1      static       north  1 in shift; input 16 ns in shift
``test_mode``       in     1      static       north  1 in shift
``scan_in``         in     8      by chain     north  input 16 ns in shift
``scan_out``        out    8      by chain     north  output 16 ns in shift
==================  =====  =====  ===========  =====  =========================================

The south pins stand in the concentrator's order. From west to east:
``adc_sample`` bits 0 to 191 (channels 0 to 15), then ``rec_data[0..63]``,
``rec_valid``, ``rec_last``, ``rec_ready``, ``core_clk``, then
``adc_sample`` bits 192 to 383 (channels 16 to 31).

1.1 Record port
---------------

A beat moves at a rising edge of ``core_clk`` with ``rec_valid`` and
``rec_ready`` both high. While ``rec_valid`` is high and ``rec_ready`` low,
``rec_data`` and ``rec_last`` hold. ``rec_valid`` never falls without a
transfer, except by core reset. ``rec_ready`` may be high or low in any
cycle and may stay low for up to 2^31 cycles. Beyond that, start times of
the entries that wait behind the stall can alias modulo 2^32. Beats come from the record layout in the
Firetail-TRG block specification, section 4.5.

1.2 APB
-------

The port is an APB slave with zero wait states once ``apb_pready`` is high.
``apb_pready`` is low while the APB domain is in reset and for its
synchronizer's release cycles. It rises on the third rising edge of
``apb_pclk`` after ``apb_presetn`` rises, so the fourth is the first edge
that finds it high. A transfer may start before then, and its access phase
waits for ``apb_pready`` (specification, section 5.2). Accesses are 32 bits wide at word addresses,
and ``apb_paddr[1:0]`` is ignored.

2 Registers
===========

The register map is below. RW registers are configuration, which takes
effect only through a commit. RO registers at 0x040 and above hold the
last kept snapshot. Unmapped addresses read 0 and ignore writes, without an
error.

=======  ===================  ======  ============  =========================================
Offset   Name                 Access  Reset         Fields
=======  ===================  ======  ============  =========================================
0x000    ``ID``               RO      0x4654_0001   block identifier
0x004    ``CONTROL``          RW      0x0000_0000   0 ENABLE, 1 LOAD_TIME
0x008    ``COMMIT``           W/RO    0             write: 0 GO; read: 0 BUSY
0x00C    ``SNAPSHOT``         W/RO    0             write: 0 GO; read: 0 BUSY, 1 VALID, 2 LOST
0x010    ``FRONT_END``        RW      0x0FFF_0004   3:0 K, 7:4 HOLD, 27:16 CHANNEL_THRESHOLD
0x014    ``START_THRESHOLD``  RW      0x0001_FFFF   16:0 threshold on the total sum
0x018    ``END_THRESHOLD``    RW      0x0001_FFFF   16:0 threshold on the total sum
0x01C    ``LOOKBACK``         RW      0x0000_0010   7:0 L
0x020    ``PROMPT``           RW      0x0000_0010   6:0 N
0x024    ``CLASSIFY``         RW      0x0000_0000   7:0 R, 15:8 A
0x028    ``DRIFT_MIN``        RW      0x0000_0000   17:0
0x02C    ``DRIFT_MAX``        RW      0x0003_FFFF   17:0
0x030    ``MAX_WIDTH``        RW      0x0000_1000   15:0
0x034    ``TIME_LOAD``        RW      0x0000_0000   31:0
0x040    ``SNAP_TIMESTAMP``   RO      0             timestamp of the current aligned sample
0x044    ``SNAP_CANDIDATES``  RO      0             15:0 candidates written to the queue
0x048    ``SNAP_PAIRS``       RO      0             15:0 pair records emitted
0x04C    ``SNAP_DROP_BUSY``   RO      0             15:0 candidates dropped at the holding register
0x050    ``SNAP_DROP_FULL``   RO      0             15:0 candidates dropped at a full queue
0x054    ``SNAP_ABORTED``     RO      0             15:0 pulses ended by a commit
0x058    ``SNAP_DISCARDED``   RO      0             15:0 pulses and entries discarded by a timestamp load
0x05C    ``SNAP_STATUS``      RO      0             0 ENABLED, 1 GUARD, 2 PULSE_OPEN, 12:4 queue entries
=======  ===================  ======  ============  =========================================

Counters are 16 bits wide, saturate at 65,535 and are cleared only by a core
reset. Undefined bits read 0. ``SNAP_PAIRS`` counts a pair record when its
second beat is sent. A snapshot taken after a core reset, before the first
sample reaches the compare stage, reads ``SNAP_TIMESTAMP`` 0 and
``SNAP_STATUS.GUARD`` 1.

Field ranges. A write that puts a field outside its range completes with
``apb_pslverr`` and leaves the whole register unchanged.

===================  =========
Field                Range
===================  =========
K                    2 .. 9
END_THRESHOLD        1 .. 131,071
L                    16 .. 255
N                    4 .. 64
MAX_WIDTH            16 .. 65,535
===================  =========

``CONTROL.LOAD_TIME`` is cleared by the APB side when the commit that carried
it is acknowledged. ``SNAPSHOT.VALID`` and ``SNAPSHOT.LOST`` are cleared by
the next write of ``SNAPSHOT.GO``. Any write to ``SNAPSHOT`` while
``SNAPSHOT.BUSY`` is 1 completes with ``apb_pslverr``. A write with GO = 0
while the snapshot is idle changes nothing, so VALID and LOST stay.

3 Where requests meet
=====================

The outcomes below hold wherever two requests meet on one register or
resource.

==================================================  ===============================================
Case                                                Outcome
==================================================  ===============================================
APB write to a configuration register, COMMIT busy  ``apb_pslverr``, register unchanged
write of ``COMMIT.GO`` while busy                   ``apb_pslverr``, no second commit
write to ``SNAPSHOT`` while busy                    ``apb_pslverr``, no second snapshot
read of a snapshot register while a snapshot runs   the previous kept snapshot until
                                                    ``SNAPSHOT.VALID`` is set. The registers take
                                                    the new snapshot on the edge that sets VALID,
                                                    while BUSY can still read 1
write to a RO register                              ignored, no error
commit during a pulse, ``L`` changed or ENABLE 0    pulse ended without candidate, ``ABORTED`` + 1,
                                                    guard restarts if ``L`` changed
commit during a pulse, other fields                 pulse continues, new values from the samples in
                                                    the specification, section 5.3
commit with LOAD_TIME                               queue emptied, open and waiting pulses
                                                    discarded and counted, timestamp loaded
commit with LOAD_TIME during a pulse that also      the open pulse counts in ``ABORTED`` only. The
changes ``L`` or clears ENABLE                      candidates in the holding register and in the
                                                    classifier and the unscanned S2 entries count
                                                    in ``DISCARDED``
queue write against a scan read                     the write wins the cycle; the scan waits
candidate while the holding register is full        candidate dropped, ``DROP_BUSY`` + 1
candidate with 256 entries in the ring              candidate dropped, ``DROP_FULL`` + 1
``rec_ready`` low for any time                      pairing stalls; sample path, pulse finder,
                                                    classifier and queue writes run on
reset in a phase of a commit or a snapshot          as in the specification, sections 5.3 and 5.4
APB transfer started while ``apb_pready`` is low,   waits in its access phase until ``apb_pready``
after ``apb_presetn`` rises                         rises, then completes and takes effect
==================================================  ===============================================
