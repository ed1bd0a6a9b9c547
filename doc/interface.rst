=========
Interface
=========

This page gives everything that is seen at the pads and through the registers. Times are at the pads with a 10 pF load.

Pads
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Function
   * - west
     - ``cnv_clk``
     - in
     - converter clock, 8 MHz, forwarded by the converter
   * - west
     - ``cnv_data[11:0]``
     - in
     - converter word, two's complement; scan input ``i`` on ``cnv_data[i]``, ``i`` = 0 to 7
   * - west
     - ``cnv_chan[1:0]``
     - in
     - channel tag of the word
   * - west
     - ``cnv_iq``
     - in
     - 0 for I, 1 for Q
   * - west
     - ``cnv_frame``
     - in
     - high on the first word of a sample instant
   * - west
     - ``cnv_ping``
     - in
     - ping marker, read on the frame word
   * - east
     - ``rpt_clk``
     - out
     - forwarded report clock, 60 MHz
   * - east
     - ``rpt_data[15:0]``
     - out
     - report word; scan output ``i`` on ``rpt_data[i]``, ``i`` = 0 to 7
   * - east
     - ``rpt_valid``
     - out
     - high while ``rpt_data`` carries a report word
   * - north
     - ``clk``
     - in
     - core clock, 120 MHz
   * - north
     - ``rst_n``
     - in
     - reset, active low, asynchronous
   * - north
     - ``test_mode``
     - in
     - 1 in shift and capture, static
   * - north
     - ``scan_en``
     - in
     - scan shift enable
   * - south
     - ``spi_sclk``
     - in
     - SPI clock, at most 10 MHz, mode 0
   * - south
     - ``spi_cs_n``
     - in
     - SPI chip select, active low
   * - south
     - ``spi_mosi``
     - in
     - SPI data in
   * - south
     - ``spi_miso``
     - out
     - SPI data out
   * - south
     - ``irq``
     - out
     - interrupt, active high, asynchronous to every clock

Each edge also has a ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` pad, 61 pads in all. Outputs are driven by 16 mA pads. The QFN has 16 leads a side; the three pads at each end of the west and east edges are bonded to the nearest leads of the north and south sides, and three leads stay unconnected.

Board timing
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Timing
   * - ``cnv_*``
     - rising edge of ``cnv_clk``
     - setup 50 ns before the edge, hold 2 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - rising edge of ``spi_sclk``
     - input delay 45 ns
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - output delay 45 ns; changes after a rising edge and holds for a whole period
   * - ``rpt_data``, ``rpt_valid``
     - rising edge of ``rpt_clk``
     - the host needs 7.5 ns of setup and 1.0 ns of hold
   * - every port in shift
     - ``clk`` at 25 MHz
     - 16 ns in and out; ``rst_n`` stays high while the chains shift

Converter port
==============

``cnv_clk`` runs continuously. A sample instant is eight words on consecutive rising edges, channel 0 I, channel 0 Q, channel 1 I, channel 1 Q, channel 2 I, channel 2 Q, channel 3 I, channel 3 Q, with ``cnv_chan`` and ``cnv_iq`` giving each word's place. ``cnv_frame`` is 1 on the first word and 0 on the others. ``cnv_ping`` on the first word marks the sample at which the transponders were interrogated. Between sample instants ``cnv_frame`` is 0 and the other inputs are ignored. Sample instants must be at least eight ``cnv_clk`` periods apart. Within a listening window, and until the lag of its last sample has ended (``LAG_CYCLES``), they must also be at least 20 periods (2.5 us) apart, and at most three may follow a sample that starts a lag before that lag ends.

A word out of order, or a frame word before the eighth word of the sample, drops the sample and sets the event ``TAG_ERROR``. While ``RST_CNV`` is set or ``STATUS.READY`` is 0, words are ignored.

Report port
===========

``rpt_data`` and ``rpt_valid`` change on the rising edge of the internal 60 MHz report clock, and ``rpt_clk`` rises 12.5 ns (one and a half core cycles) later. A report is a run of consecutive words with ``rpt_valid`` high; its first word gives its type and length. ``rpt_data`` is zero while ``rpt_valid`` is low. Reports may follow each other without an idle word.

Detection report
----------------

Six words, made for each declaration.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:12
     - type, 1
   * - 0
     - 11
     - cross-code flag
   * - 0
     - 10
     - sweep: declared by the close-out sweep
   * - 0
     - 9:8
     - bin of the peak, 0 to 2 for Doppler -1, 0, +1
   * - 0
     - 7:6
     - zero
   * - 0
     - 5:0
     - code
   * - 1
     - 15:0
     - timestamp bits 31:16
   * - 2
     - 15:0
     - timestamp bits 15:0
   * - 3
     - 13:0
     - lag of the peak ``Lp``; bits 15:14 zero
   * - 4
     - 5:0
     - peak sum bits 21:16; bits 15:6 zero
   * - 5
     - 15:0
     - peak sum bits 15:0

The timestamp of a declaration from a pass is the core cycle of the last accumulation of that pass in the code's lane. The timestamp counts core cycles from the reset (see Resets). Without contention, meaning that no report is being sent or queued, the first word leaves at the report clock edge exactly seven core cycles after the cycle given by the timestamp.

Track report
------------

Eight words, made for each target whose track is active before or after its update, in target order. A track that is dropped gets a last report with the dropped flag set.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:12
     - type, 2
   * - 0
     - 11
     - track dropped in this update
   * - 0
     - 10
     - track started in this update
   * - 0
     - 9
     - no measurement in the gate, prediction only
   * - 0
     - 8
     - updated with a measurement
   * - 0
     - 7:6
     - zero
   * - 0
     - 5:0
     - target, equal to its code
   * - 1, 2
     - 
     - combined x: word 1 bits 7:0 are bits 23:16, sign-extended to 16 bits; word 2 bits 15:0
   * - 3, 4
     - 
     - combined y, as x
   * - 5, 6
     - 
     - combined z, as x
   * - 7
     - 15:0
     - ping count since the tracker's reset

Positions are in lags (one sample period of two-way travel, 6.25 cm at 1,500 m/s) with eight fraction bits. Their axes are those of the array (:doc:`spec/measurement`).

Order of reports
----------------

A report is never interrupted. When one ends, a queued detection report goes before a waiting track report. The queue holds eight detection reports; a declaration that finds it full is not reported, and the event ``RPT_OVERFLOW`` is set. The tracker waits for the port, so no track report is lost.

SPI
===

Mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk``, and ``spi_miso`` changes after a rising edge and holds for a whole period. A frame starts when ``spi_cs_n`` falls and ends when it rises; every frame holds one access. The first eight bits, most significant first, are the command: bit 7 is 1 for a read and 0 for a write, bits 6 to 0 the register address.

- Write: sixteen data bits follow, most significant first. The write is made after the 24th rising edge; a frame that ends earlier writes nothing.
- Read: eight turnaround bits follow, which the chip ignores, then sixteen data bits. The chip drives bit 15 after the 16th rising edge and bit ``n`` after the ``(31 - n)``-th, so the host samples the data on rising edges 17 to 32. ``spi_miso`` is 0 outside the data bits.

While ``STATUS.READY`` is 0 a read returns zero and a write is discarded. An access to an address that is not in the map reads zero and writes nothing.

From release 2.3 (``VERSION`` bits 15:8 at 0x03), a completed write that lands nowhere sets ``EVENTS.ACCESS_ERROR``: a write to an address that is not in the map, or to a read-only register (``ID``, ``VERSION``, ``STATUS``, ``TIMESTAMP_HI``, ``TIMESTAMP_LO``, ``LAG_CYCLES``, ``TRACK_CYCLES_HI``, ``TRACK_CYCLES_LO``, ``TRK_D0`` to ``TRK_D3``). Such a write still changes nothing else. The writable addresses are ``CTRL``, ``EVENTS``, 0x05 to 0x0E, ``CODE_EN0`` to ``CODE_EN3``, 0x18 to 0x1F, ``TMPL_ADDR``, ``TMPL_D0`` to ``TMPL_D3`` and ``TRK_ADDR``. A read sets nothing, apart from a refused template read, and neither does a write discarded while ``READY`` is 0 or a frame that ends before its 24th rising edge.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0x4D54
     - device identifier
   * - 0x01
     - ``VERSION``
     - R
     - 0x0306
     - bits 15:8 version of the register map (0x01 in release 1.1, 0x02 from release 1.2, 0x03 from release 2.3), bits 7:0 ``LANES`` (6)
   * - 0x02
     - ``CTRL``
     - RW
     - 0x0000
     - 0 ``CORR_EN``, 1 ``TRK_EN``, 4 ``RST_CNV``, 5 ``RST_CORR``, 6 ``RST_TRK``, 7 ``RST_RPT``
   * - 0x03
     - ``STATUS``
     - R
     - 
     - 0 ``READY``, 1 ``WINDOW``, 2 ``TRACKING``, 3 ``HIST_READY``, 4 ``CLEARING``
   * - 0x04
     - ``EVENTS``
     - R, write 1 to clear
     - 0x0000
     - 0 ``PING_DONE``, 1 ``DETECTION``, 2 ``TAG_ERROR``, 3 ``OVERRUN``, 4 ``RPT_OVERFLOW``, 5 ``CAND_OVERFLOW``, 6 ``MEAS_OVERFLOW``, 7 ``ACCESS_ERROR``
   * - 0x05
     - ``IRQ_MASK``
     - RW
     - 0x0000
     - one enable for each bit of ``EVENTS``
   * - 0x06
     - ``DOPPLER_STEP``
     - RW
     - 0x0000
     - ``d`` of the Doppler rotation
   * - 0x07
     - ``WINDOW_LEN``
     - RW
     - 0x0800
     - bits 13:0, samples in the listening window
   * - 0x08
     - ``BLANKING``
     - RW
     - 0x0010
     - bits 13:0, samples without lags after the ping, at least 1
   * - 0x09
     - ``THRESH``
     - RW
     - 0x0830
     - bits 7:0 ``THR`` in sixteenths, bits 11:8 ``NSHIFT``
   * - 0x0A
     - ``NOISE_MIN``
     - RW
     - 0x0100
     - noise floor in units of 64
   * - 0x0B
     - ``HOLD``
     - RW
     - 0x0002
     - bits 3:0, lags a peak is held before it is declared; values below 2 act as 2 and values above 6 as 6
   * - 0x0C
     - ``XFRAC``
     - RW
     - 0x4040
     - bits 7:0 cross-code fraction, bits 15:8 sidelobe fraction, both in 256ths
   * - 0x0D
     - ``TURN``
     - RW
     - 0x0000
     - bits 13:0, transponder turnaround in samples
   * - 0x0E
     - ``GROUPS``
     - RW
     - ``G``
     - bits 3:0, code groups correlated in each lag, 1 to ``G``; 0 acts as 1 and values above ``G`` as ``G``
   * - 0x0F
     - ``TIMESTAMP_HI``
     - R
     - 
     - bits 31:16 of the timestamp counter, latched with ``TIMESTAMP_LO``
   * - 0x10
     - ``TIMESTAMP_LO``
     - R
     - 
     - bits 15:0 of the timestamp counter; a read latches bits 31:16
   * - 0x11
     - ``LAG_CYCLES``
     - R
     - 0
     - core cycles of the last completed lag, from its first history read to the last lane's result
   * - 0x12
     - ``TRACK_CYCLES_HI``
     - R
     - 0
     - bits 31:16 of the cycles from the history write of the window's last sample to the write of target 63's update
   * - 0x13
     - ``TRACK_CYCLES_LO``
     - R
     - 0
     - bits 15:0 of the same
   * - 0x14 to 0x17
     - ``CODE_EN0`` to ``CODE_EN3``
     - RW
     - 0xFFFF
     - bit ``n`` of ``CODE_EN`` ``k`` enables code ``16 k + n`` (from release 1.2)
   * - 0x18 to 0x1F
     - tracker parameters
     - RW
     - 
     - :doc:`spec/tracker`
   * - 0x20
     - ``TMPL_ADDR``
     - RW
     - 0x0000
     - bits 7:0, template word address
   * - 0x21 to 0x24
     - ``TMPL_D0`` to ``TMPL_D3``
     - RW
     - 
     - template word bits 15:0 to 63:48
   * - 0x28
     - ``TRK_ADDR``
     - RW
     - 0x0000
     - bits 9:4 target, bits 3:0 word
   * - 0x29 to 0x2C
     - ``TRK_D0`` to ``TRK_D3``
     - R
     - 
     - track word bits 15:0 to 63:48

The block resets in ``CTRL`` hold their logic in reset while the bit is 1 (:doc:`specification`, Resets). ``CORR_EN`` at 0 stops new lags after the running one; windows then still open and close, with no lag. ``TRK_EN`` at 0 skips association and tracking after a window.

``irq`` is high while any bit of ``EVENTS`` is set whose bit in ``IRQ_MASK`` is set. ``EVENTS`` bits are set by hardware and cleared by writing 1; a set and a clear in the same cycle leave the bit set.

Code enables
------------

From release 1.2, ``CODE_EN0`` to ``CODE_EN3`` switch off the codes that the host does not track, for example codes with no transponder deployed. Their reset value enables every code, which gives release 1.1's behaviour. They are reset by ``rst_n`` only, and keep their values through ``RST_CORR`` and ``RST_TRK``.

A disabled code is correlated, held, declared and measured as before, and its arrivals keep their four candidate slots, because association compares every candidate with the other codes' slots when it rejects cross-code ghosts. Two things change:

- A declaration of a disabled code makes no detection report and does not set ``DETECTION``. It therefore cannot set ``RPT_OVERFLOW``. ``CAND_OVERFLOW`` and ``MEAS_OVERFLOW`` are set as for an enabled code.
- Association gives a disabled target no arrival, so the tracker treats it as a target whose arrivals were all rejected (:doc:`spec/tracker`).

For a report, the enable bit is read when the code's word 0 is fetched for the pass that declares it, or for the close-out sweep. A write that completes in the core domain before that fetch applies to the declaration, and one that completes after it does not. A pass's fetch is made about 250 cycles before its declaration, and the next pass starts before the current one declares, so for a write made while lags run the order is free for the passes already started. During the close-out sweep, the fetch of code ``c`` is the cycle given by the timestamp of the code's sweep report.

For association, the bit of target ``t`` is read when its association starts. Targets are associated in the order 0 to 63, each while the tracker updates the target before it. A write made while ``STATUS.TRACKING`` is 1 applies to the targets whose association starts after it completes, and the order is free for the target being associated. A host that needs a defined result writes ``CODE_EN`` while ``TRACKING`` is 0.

An SPI write completes in the core domain within 6 core cycles after the 24th rising edge of ``spi_sclk``.

Template access
---------------

A write of ``TMPL_D3`` writes ``{TMPL_D3, TMPL_D2, TMPL_D1, TMPL_D0}`` to template word ``TMPL_ADDR`` and then increments ``TMPL_ADDR``. A read of ``TMPL_D0`` reads word ``TMPL_ADDR`` into ``TMPL_D0`` to ``TMPL_D3``; a read of ``TMPL_D3`` then increments ``TMPL_ADDR``. A read of ``TMPL_D3`` increments ``TMPL_ADDR`` also while template access is refused. Templates can be written and read only while ``CORR_EN`` is 0 and no lag is running. At other times the write is not made, the read returns zero and leaves ``TMPL_D0`` to ``TMPL_D3`` unchanged, and ``ACCESS_ERROR`` is set.

Track access
------------

A read of ``TRK_D0`` reads track word ``TRK_ADDR`` into ``TRK_D0`` to ``TRK_D3``; a read of ``TRK_D3`` then increments ``TRK_ADDR``. A read of ``TRK_D3`` increments ``TRK_ADDR`` also while ``RST_TRK`` is 1. The read is served between the tracker's own accesses, so a word read while ``STATUS.TRACKING`` is 1 holds its value from either before or after that target's update, and the order is free. A host that needs one target's words from one update reads them while ``TRACKING`` is 0. The layout of the 16 words is in :doc:`spec/tracker`.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write of a register and a hardware update of the same bit of ``EVENTS`` in one cycle
     - the bit stays set
   * - SPI write of ``EVENTS`` and an ``ACCESS_ERROR`` set by an SPI write
     - cannot meet, because the chip serves one SPI command at a time
   * - ``CODE_EN`` write and the fetch of a code's word 0 for a pass or the sweep
     - the write applies to the code's declaration if it completes before the fetch; for passes already started the order is free
   * - ``CODE_EN`` write while ``STATUS.TRACKING`` is 1
     - applies to the targets whose association starts after the write; for the target being associated the order is free
   * - SPI template access and a running lag
     - access refused, ``ACCESS_ERROR``
   * - SPI track read and a tracker access
     - the tracker goes first; the SPI read waits at most 64 cycles, within the turnaround
   * - detection report and a track report ready in the same cycle
     - the detection report goes first
   * - detection and a full report queue
     - the declaration is measured but not reported, ``RPT_OVERFLOW``
   * - declaration and a full measurement queue
     - reported but not measured, ``MEAS_OVERFLOW``
   * - a fifth arrival of a code in one ping
     - the four strongest are kept, ``CAND_OVERFLOW``
   * - sample written while a lag runs
     - the sample's lag is skipped, ``OVERRUN``
   * - ping marker while a window is open or tracking runs
     - marker ignored, ``OVERRUN``
   * - block reset in the middle of a transfer
     - the transfer is lost whole; see Resets

Resets
======

After ``rst_n`` rises, the chip runs its clear sequences and then sets ``STATUS.READY``; until then no port accepts a transfer, and ``rpt_valid`` and ``irq`` are low. The timestamp counter is 0 in the core cycle that starts at the second rising edge of ``clk`` after ``rst_n`` rises. ``rst_n`` must be low for at least 500 ns with ``clk`` and ``cnv_clk`` running.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - Minimum length
   * - ``rst_n``
     - every domain, all registers to their reset values, clear sequences after it
     - 500 ns
   * - ``RST_CNV``
     - converter port; a partly received sample is dropped
     - one register write
   * - ``RST_CORR``
     - history writer, scheduler, rotator, lanes, detector, measurement; window closed, ``LAG_CYCLES`` to 0, ``u_peak`` and ``u_cand`` cleared after release, 510 samples needed before the next lag
     - one register write
   * - ``RST_TRK``
     - tracker; ``TRACK_CYCLES`` to 0, every target's status cleared after release
     - one register write
   * - ``RST_RPT``
     - report port; queue emptied, ``rpt_valid`` low; ``rpt_clk`` keeps running with its phase; a track report that it cuts is sent again whole after the release
     - one register write

The SPI slave itself is reset only by ``rst_n``, and its shift logic by ``spi_cs_n`` high. After ``rst_n`` rises, the shift logic stays in reset until ``spi_cs_n`` has been high for at least 50 ns and falls, so a frame that ``rst_n`` cuts is ignored up to its end. A frame cut by ``spi_cs_n`` rising writes nothing.
