diff --git a/design.json b/design.json
index 0bb4e5a..24830ec 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
       "+test=r2_track",
       "+test=r8_lastlag,lagmax",
       "+test=sidelobes,farcross",
-      "+test=errors",
+      "+test=errors,access_error +seed=-407131476",
       "+test=resets",
       "+test=spi",
       "+test=random_start +verilator+rand+reset+2",
diff --git a/model/README.rst b/model/README.rst
index bbc9b97..7465b8c 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -18,11 +18,11 @@ The reference model is a Python description of the MERANO-TRK datapath that is e
    * - ``tracker.py``
      - the IMM filter as its microprogram runs it, as the page IMM tracker defines it
    * - ``merano.py``
-     - the chip: registers, template and track access, window and ping sequence, lags, declarations into measurement, code enables, association and tracking, events, report order
+     - the chip: registers and their writable set, template and track access, window and ping sequence, lags, declarations into measurement, code enables, association and tracking, events, report order
    * - ``gen_cases.py``
      - transponder scenes and the bench cases in ``tests/cases``
    * - ``test_model.py``
-     - checks of the vectorised lag, the tables, the magnitude and the peak hold against the formulas written out chip by chip, and of the code enables
+     - checks of the vectorised lag, the tables, the magnitude and the peak hold against the formulas written out chip by chip, of the code enables, of ``VERSION`` and of ``ACCESS_ERROR`` on a write to each of the 128 addresses
 
 Running
 =======
@@ -95,6 +95,10 @@ Cases
      - tag error, ping marker in a window, six arrivals of one code, a skipped lag, a refused template write, and a sweep of all 64 codes that overflows the report queue
      - 2
      - 0.72 M
+   * - ``access_error``
+     - a write to each read-only register and to unmapped addresses at the edges of the map and above it, each followed by a read of ``EVENTS`` that expects ``ACCESS_ERROR``, a write of its own value to each writable register that sets nothing, a clear of the other ``EVENTS`` bits that leaves ``ACCESS_ERROR`` set, and ``irq`` raised by it; no templates and no samples
+     - 0
+     - 0.05 M
    * - ``code_en_lanes``
      - codes 0 to 17 reply at one delay with codes 6 to 11 disabled, one in each lane, so the bin-2 passes of one lag declare all 18 and report 12; the generator checks that a vector loaded at each pass start would report some disabled codes and drop some enabled ones
      - 1
@@ -116,7 +120,7 @@ Cases
      - 3
      - 0.35 M
 
-The cycle counts are estimates from the stimulus (SPI frames of 300 and 420 cycles, 110,000 cycles of tracking). About 330,000 cycles of each case are the template writes.
+The cycle counts are estimates from the stimulus (SPI frames of 300 and 420 cycles, 110,000 cycles of tracking). About 330,000 cycles of each case with samples are the template writes.
 
 Each case checks its own purpose when it is generated and stops with an error if the scene does not show it, for example if a ghost is not declared or a flag comes from the wrong lag.
 
@@ -136,6 +140,11 @@ The model has no clock, so the generator keeps the few timing facts that decide
 - ``RST_RPT`` in ``gate_reports`` is timed in cycles from the return of ``wait_irq`` on the ``DETECTION`` of code 0 in pass (2, 0) of the last lag at four groups: ``rst_rpt_n`` falls ``RPT_RESET_QUEUED + 287`` cycles after it, and rises 306 cycles after that. Both waits were measured on the RTL. The model keeps no other timing of the report port, and marks the report that the reset empties from the queue as one that may drop.
 - Without ``wait_irq`` after a window with tracking, or within 2,000 cycles of a window's end, the generator refuses a plain ``CODE_EN`` write.
 
+Registers
+=========
+
+``Chip.spi_write`` takes a write only inside the writable set: ``CTRL``, ``EVENTS``, 0x05 to 0x0E, ``CODE_EN0`` to ``CODE_EN3``, 0x18 to 0x1F, ``TMPL_ADDR``, ``TMPL_D0`` to ``TMPL_D3`` and ``TRK_ADDR``. A write to a read-only register or to an unmapped address sets ``ACCESS_ERROR`` and changes nothing else. Reads set no event, apart from a refused template read. ``VERSION`` reads 0x0300 plus the number of lanes. The model takes every command as a whole frame made while ``STATUS.READY`` is 1, so the writes discarded before it and the frames cut short are left to the testbenches.
+
 Code enables
 ============
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0190523..ba5380f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -214,10 +214,11 @@ class Case:
         self.stim.append('# ' + text)
 
     def spi_w(self, name, value):
-        address = ADDRESSES.get(name)
+        """A write by register name, or by address for one outside the register map."""
+        address = name if isinstance(name, int) else ADDRESSES.get(name)
         if address is None:
             address = next(number for number, register in self.chip.tracker_names.items() if register == name)
-        if name.startswith('CODE_EN'):
+        if str(name).startswith('CODE_EN'):
             require(self.quiet(), '%s: %s written while a lag, sweep or tracking may run' % (self.name, name))
         self.chip.spi_write(address, value)
         self.stim.append('spi_w %02x %04x' % (address, value & 0xFFFF))
@@ -980,6 +981,64 @@ def errors(codes, lanes):
     require(events & merano.RPT_OVERFLOW, 'errors: report queue overflow not certain')
     return case
 
+
+@bench_case
+def access_error(codes, lanes):
+    case = Case('access_error', [
+        'writes that land nowhere. A write to each read-only register and to unmapped addresses at',
+        'the edges of the register map and above it sets ACCESS_ERROR and changes nothing that is read',
+        'back, and a write of its own value to each writable register sets nothing. A clear of the',
+        'other EVENTS bits leaves ACCESS_ERROR set, and with it enabled in IRQ_MASK it raises irq.',
+        'Unmapped addresses read zero and set nothing.',
+    ], codes, lanes)
+    chip = case.chip
+    unmapped = [0x25, 0x26, 0x27, 0x2D, 0x2E, 0x2F, 0x30, 0x3F, 0x40, 0x7F]
+    read_only = sorted(merano.READ_ONLY, key=ADDRESSES.get)
+    writable = [name for address, (name, _) in sorted(merano.REGISTERS.items()) if name not in merano.READ_ONLY]
+    writable[writable.index('TMPL_ADDR'):writable.index('TMPL_ADDR')] = [chip.tracker_names[address]
+                                                                         for address in sorted(chip.tracker_names)]
+
+    case.note('reads of unmapped addresses')
+    for address in unmapped:
+        require(case.spi_r(address) == 0, 'access_error: address %02x reads nonzero' % address)
+    require(case.events() == 0, 'access_error: a read set an event')
+
+    # the other read-only registers follow the chip's timing or the track memory, so only these two
+    # are read back
+    case.note('writes to the read-only registers, ID and VERSION read back')
+    for name in read_only:
+        value = chip.regs[name]
+        case.spi_w(name, ~value)
+        require(case.events() == merano.ACCESS_ERROR, 'access_error: %s written without ACCESS_ERROR' % name)
+        if name in ('ID', 'VERSION'):
+            require(case.spi_r(name) == value, 'access_error: %s changed' % name)
+
+    case.note('writes to unmapped addresses, each read back')
+    for address in unmapped:
+        case.spi_w(address, 0xFFFF)
+        require(case.events() == merano.ACCESS_ERROR, 'access_error: address %02x written without ACCESS_ERROR' % address)
+        case.spi_r(address)
+
+    case.note('writes of their own values to the writable registers, TMPL_D3 among them')
+    for name in writable:
+        case.spi_w(name, 0 if name == 'EVENTS' else chip.regs[name])
+    require(case.events() == 0, 'access_error: a write to a writable register set an event')
+    case.spi_r('TMPL_ADDR')
+
+    case.note('a clear of the other bits leaves ACCESS_ERROR set')
+    case.spi_w('TIMESTAMP_LO', 0x1234)
+    case.spi_w('EVENTS', 0x007F)
+    require(case.events() == merano.ACCESS_ERROR, 'access_error: ACCESS_ERROR cleared by a write of 0')
+
+    case.note('irq on ACCESS_ERROR')
+    case.spi_w('IRQ_MASK', merano.ACCESS_ERROR)
+    case.spi_w('VERSION', 0x0000)
+    case.wait_irq()
+    case.events()
+    case.spi_w('IRQ_MASK', 0x0000)
+    return case
+
+
 def enable_bits(codes):
     return sum(1 << (code & 15) for code in codes)
 
diff --git a/model/merano.py b/model/merano.py
index bbe9c90..a5095e7 100644
--- a/model/merano.py
+++ b/model/merano.py
@@ -7,7 +7,7 @@ from measurement import Measurement
 
 REGISTERS = {
     0x00: ('ID', 0x4D54),
-    0x01: ('VERSION', 0x0200),
+    0x01: ('VERSION', 0x0300),
     0x02: ('CTRL', 0x0000),
     0x03: ('STATUS', 0x0000),
     0x04: ('EVENTS', 0x0000),
@@ -117,7 +117,7 @@ class Chip:
         self.regs = dict(tracker_resets)
         for address, (name, value) in REGISTERS.items():
             self.regs[name] = value if value is not None else 0
-        self.regs['VERSION'] = 0x0200 | lanes
+        self.regs['VERSION'] = 0x0300 | lanes
         self.regs['GROUPS'] = self.group_count
         self.tmpl_data = [0, 0, 0, 0]
         self.trk_data = [0, 0, 0, 0]
@@ -159,9 +159,11 @@ class Chip:
         return None
 
     def spi_write(self, address, value):
+        """A write to an unmapped or read-only address changes nothing but ACCESS_ERROR."""
         name = self.register_name(address)
         value &= 0xFFFF
         if name is None or name in READ_ONLY:
+            self.events |= ACCESS_ERROR
             return
         if name == 'EVENTS':
             self.events &= ~value
diff --git a/model/test_model.py b/model/test_model.py
index 2856bd2..51e5f51 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -92,7 +92,7 @@ def declaration(code, lag, psum, sweep=False):
 
 def test_code_enables_reset():
     chip = merano.Chip(lanes=6)
-    assert chip.spi_read(0x01) == (0x0206, 0xFFFF)
+    assert chip.spi_read(0x01) == (0x0306, 0xFFFF)
     assert [chip.spi_read(address)[0] for address in range(0x14, 0x18)] == [0xFFFF] * 4
     chip.spi_write(0x15, 0x1234)
     chip.spi_write(0x02, merano.RST_CORR | merano.RST_TRK)
@@ -100,6 +100,33 @@ def test_code_enables_reset():
     assert chip.spi_read(0x15)[0] == 0x1234 and chip.code_enabled(18) and not chip.code_enabled(16)
 
 
+WRITABLE = {0x02, 0x04} | set(range(0x05, 0x0F)) | set(range(0x14, 0x20)) | set(range(0x20, 0x25)) | {0x28}
+
+
+def test_version():
+    for lanes in (6, 8, 10):
+        assert merano.Chip(lanes=lanes).spi_read(0x01) == (0x0300 | lanes, 0xFFFF)
+
+
+def test_access_error_outside_writable_set():
+    chip = merano.Chip(lanes=6)
+    for address in range(0x80):
+        chip.spi_read(address)
+    assert chip.events == 0
+
+    for address in range(0x80):
+        value = chip.spi_read(address)[0]
+        registers = dict(chip.regs)
+        chip.spi_write(address, value if address in WRITABLE else ~value)
+        flagged = bool(chip.events & merano.ACCESS_ERROR)
+        assert flagged == (address not in WRITABLE), hex(address)
+        assert chip.events & ~merano.ACCESS_ERROR == 0
+        if flagged:
+            assert chip.regs == registers, hex(address)
+            chip.spi_write(0x04, merano.ACCESS_ERROR)
+            assert chip.events == 0
+
+
 def test_disabled_code_measured_but_not_reported():
     chip = merano.Chip(lanes=6)
     chip.spi_write(0x14, 0xFFFF & ~(1 << 3))
diff --git a/tb/README.rst b/tb/README.rst
index 47da455..c7d1d64 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,7 @@ The SPI frames and the model run in one process each, and the other processes ha
 Running
 =======
 
-The testbench is compiled with the RTL of ``rtl/files.f``, the cell and SRAM models of ``tests/models/models.f`` and the five files of this folder, with ``merano_tb`` as the top, and it runs from the project's root, once for each ``+test``. It builds and runs in the simulator's four-state mode and in the two-state, timing-aware build that sign-off uses. Sign-off allows at most twelve runs, so ``+test`` may name several cases separated by commas, which run one after another, each after its own ``rst_n``. The sign-off configuration lists twelve runs with fifteen cases, with ``r1_bins`` and ``r3_crosscode``, ``r8_lastlag`` and ``lagmax``, and ``sidelobes`` and ``farcross`` in one run each. The case files are read line by line, so a stimulus line may hold up to 16 words.
+The testbench is compiled with the RTL of ``rtl/files.f``, the cell and SRAM models of ``tests/models/models.f`` and the five files of this folder, with ``merano_tb`` as the top, and it runs from the project's root, once for each ``+test``. It builds and runs in the simulator's four-state mode and in the two-state, timing-aware build that sign-off uses. Sign-off allows at most twelve runs, so ``+test`` may name several cases separated by commas, which run one after another, each after its own ``rst_n``. The sign-off configuration lists twelve runs with fifteen cases, with ``r1_bins`` and ``r3_crosscode``, ``r8_lastlag`` and ``lagmax``, ``sidelobes`` and ``farcross``, ``errors`` and ``access_error``, and ``code_en_lanes`` and the two clock gate cases in one run each. A run that joins a case to one that ran alone before gives ``+seed`` that case's own seed, so its converter clock is unchanged. The case files are read line by line, so a stimulus line may hold up to 16 words.
 
 Sign-off requires the runs to take less than 40 s together in its two-state build, because gate-level simulation and the mutant check repeat them. The generated cases therefore send the samples outside the lags 125 core cycles apart, just over eight converter periods, send before the ping only the samples that the first lag needs, and, apart from ``errors``, write the templates between the samples of the first window's blanking while ``CORR_EN`` is still 0. Cases with one or two groups write only the template fields of their codes. ``code_en_ghost`` and the fourth window of ``code_en_timing`` compute every lag only around their arrivals and register accesses, and let the lags of two samples in three be skipped with ``OVERRUN`` between them. Only the workload keeps the real sample period of 10,000 cycles during its lags, so that its activity stays that of the chip in use.
 
@@ -127,16 +127,16 @@ Runs
      - generated case: a ghost far from the near code's peak, rejected in association
      - Measurement and association
      - R9
-   * - ``errors``
-     - generated case: tag error, ping inside a window, candidate overflow, overrun, refused template write, full report queue
-     - Interface, Requests that meet
+   * - ``errors,access_error``
+     - generated cases: tag error, ping inside a window, candidate overflow, overrun, refused template write, full report queue; then a write to each read-only register and to unmapped addresses, each flagged by ``ACCESS_ERROR``, writes to every writable register that flag nothing, ``ACCESS_ERROR`` kept by a clear of the other bits and raising ``irq``
+     - Interface, Registers, Requests that meet
      -
    * - ``resets``
      - each reset alone in mid-traffic, all block resets together, an access in the first cycle after each, the code enables kept by the block resets and reset by ``rst_n``, resets swept across transfers between clocks, ``TRACK_CYCLES`` against the pads and held until the ping's end, and ``rst_n`` in the cycle of a lane's result (below)
      - Clocks, modes and resets, Resets; Clear sequence; Interface, Resets; IMM tracker, End of the ping
      - R4, R5
    * - ``spi``
-     - every register's reset value and read and write behaviour (``VERSION`` 0x02 and ``LANES``, every bit of ``CODE_EN0`` to ``CODE_EN3``), read-only and unmapped addresses, frames cut short, template write, read and refusal, ``EVENTS`` clear against a set in the same cycle, ``irq`` and its mask, the window status and a ping inside a window, capture mode (below), track words read before, during and after tracking, the timestamp registers and the latch of ``TIMESTAMP_HI`` across a carry
+     - every register's reset value and read and write behaviour (``VERSION`` 0x03 and ``LANES``, every bit of ``CODE_EN0`` to ``CODE_EN3``), read-only and unmapped addresses with ``ACCESS_ERROR`` after each write, a sweep of the register map (below), frames cut short, template write, read and refusal, ``EVENTS`` clear against a set in the same cycle, ``irq`` and its mask, the window status and a ping inside a window, capture mode (below), track words read before, during and after tracking, the timestamp registers and the latch of ``TIMESTAMP_HI`` across a carry
      - Interface, SPI, Registers, Template access, Track access, Requests that meet; Clocks, modes and resets
      - R13, R7
    * - ``random_start``
@@ -201,6 +201,13 @@ The run uses its own scenario. Codes 0 and 63 are the 255-chip maximal-length se
    * - a detection of code 0 with two groups, then ``rst_n`` falling 1.9 ns into cycle ``T + 257``, in which lane 0 drives its result of the next pass (``T`` is the declaration's timestamp), and a final detection after it
      - both reports word for word, the second with latency exactly 7, so that nothing of the cut pass is left
 
+Register map sweep
+------------------
+
+The ``spi`` run reads every address from 0x00 to 0x7F and then writes each of them. An unmapped address must read zero, and ``EVENTS`` must still be zero after each group of 16 reads. Each write is followed by a read of ``EVENTS``, which must hold exactly ``ACCESS_ERROR`` after a write outside the writable set and no bit after a write inside it. A set bit is cleared at once. The writable set is ``CTRL``, ``EVENTS``, 0x05 to 0x0E, ``CODE_EN0`` to ``CODE_EN3``, 0x18 to 0x1F, ``TMPL_ADDR``, ``TMPL_D0`` to ``TMPL_D3`` and ``TRK_ADDR``, which leaves 98 addresses that must flag a write.
+
+A writable register is written with the value that the sweep read from it, and any other address with the complement of that value, so the later steps of the run find every register as before. The reads have side effects that the writes undo. The read of ``TMPL_D0`` fetches template word ``TMPL_ADDR`` into ``TMPL_D0`` to ``TMPL_D3``, so the write of ``TMPL_D3`` stores the same word back. The reads of ``TMPL_D3`` and ``TRK_D3`` advance ``TMPL_ADDR`` and ``TRK_ADDR``, which the writes of those registers restore, and ``TMPL_ADDR`` is written once more after the write of ``TMPL_D3`` has advanced it again. The sweep and the ``EVENTS`` checks after the other flagged writes lengthen the run from 264,100 to 460,708 core cycles.
+
 Lane testbench
 --------------
 
diff --git a/tb/merano_tb.sv b/tb/merano_tb.sv
index a5ba492..7bc1fe6 100644
--- a/tb/merano_tb.sv
+++ b/tb/merano_tb.sv
@@ -271,7 +271,7 @@ module merano_tb;
         reg [15:0] data;
         reg_read(VERSION, data);
         lanes = data[7:0];
-        if (data[15:8] != 8'h02 || (lanes != 6 && lanes != 8 && lanes != 10)) begin
+        if (data[15:8] != 8'h03 || (lanes != 6 && lanes != 8 && lanes != 10)) begin
             miss($sformatf("VERSION reads %h", data));
             lanes = 8;
         end
@@ -1421,6 +1421,58 @@ module merano_tb;
         reg_check(address, value, mask, "reset value");
         reg_write(address, ~value);
         reg_check(address, value, mask, "after a write to a read-only register");
+        check_events(ACCESS_ERROR, "write to a read-only register");
+    endtask
+
+    function automatic reg address_writable(input [6:0] address);
+        address_writable = address == CTRL || address == EVENTS || (address >= IRQ_MASK && address <= GROUPS)
+                           || (address >= CODE_EN0 && address <= 7'h1F) || (address >= TMPL_ADDR && address <= TMPL_D3)
+                           || address == TRK_ADDR;
+    endfunction
+
+    function automatic reg address_mapped(input [6:0] address);
+        address_mapped = address <= 7'h1F || (address >= TMPL_ADDR && address <= TMPL_D3)
+                         || (address >= TRK_ADDR && address <= TRK_D3);
+    endfunction
+
+    // every address read, then written: only a write outside the writable set flags ACCESS_ERROR.
+    // A writable register is written with the value just read, so nothing changes, and the template
+    // word that the write of TMPL_D3 stores is the one that the read of TMPL_D0 fetched. The reads of
+    // TMPL_D3 and TRK_D3 move TMPL_ADDR and TRK_ADDR on, which the writes and a last write put back.
+    task automatic sweep_register_map;
+        reg [15:0] value [0:127];
+        reg [15:0] data;
+        reg [7:0]  expected;
+        integer    flagged;
+        integer    k;
+
+        for (k = 0; k < 128; k = k + 1) begin
+            reg_read(7'(k), value[k]);
+            if (!address_mapped(7'(k)) && value[k] !== 16'h0000) begin
+                miss($sformatf("unmapped address %h read %h", 7'(k), value[k]));
+            end
+            if (k % 16 == 15) begin
+                reg_check(EVENTS, 16'h0000, 16'h00FF, $sformatf("reads of addresses %h to %h", 7'(k - 15), 7'(k)));
+            end
+        end
+
+        flagged = 0;
+        for (k = 0; k < 128; k = k + 1) begin
+            reg_write(7'(k), address_writable(7'(k)) ? value[k] : ~value[k]);
+            reg_read(EVENTS, data);
+            expected = address_writable(7'(k)) ? 8'h00 : ACCESS_ERROR[7:0];
+            if (data[7:0] !== expected) begin
+                miss($sformatf("EVENTS %h after a write to address %h, expected %h", data[7:0], 7'(k), expected));
+            end
+            if (data[7:0] !== 8'h00) begin
+                flagged = flagged + 1;
+                reg_write(EVENTS, 16'h00FF);
+            end
+        end
+        reg_write(TMPL_ADDR, value[TMPL_ADDR]);
+        reg_check(TMPL_ADDR, value[TMPL_ADDR], 16'h00FF, "after the sweep of the register map");
+        reg_check(TRK_ADDR, value[TRK_ADDR], 16'h03FF, "after the sweep of the register map");
+        summary = {summary, $sformatf("  register map sweep: 128 reads set no event, %0d of 128 writes flagged ACCESS_ERROR\n", flagged)};
     endtask
 
     task automatic read_track_word(input [9:0] address, output [63:0] word);
@@ -1590,7 +1642,7 @@ module merano_tb;
 
         // reset values and read/write behaviour
         check_read_only(ID, 16'h4D54, 16'hFFFF);
-        check_read_only(VERSION, {8'h02, 8'(lanes)}, 16'hFFFF);
+        check_read_only(VERSION, {8'h03, 8'(lanes)}, 16'hFFFF);
         reg_check(STATUS, READY, 16'h001F, "reset value");
         reg_check(EVENTS, 16'h0000, 16'h00FF, "reset value");
         check_read_only(LAG_CYCLES, 16'h0000, 16'hFFFF);
@@ -1635,10 +1687,13 @@ module merano_tb;
         reg_write(TMPL_D2, 16'hFEDC);
         reg_check(TMPL_D2, 16'hFEDC, 16'hFFFF, "TMPL_D2");
 
-        // unmapped addresses read zero and take no write
+        // unmapped addresses read zero, take no write and flag it
         reg_write(7'h47, 16'hFFFF);
+        check_events(ACCESS_ERROR, "write to an unmapped address");
         reg_write(7'h26, 16'hFFFF);
+        check_events(ACCESS_ERROR, "write to an unmapped address");
         reg_write(7'h7F, 16'hFFFF);
+        check_events(ACCESS_ERROR, "write to an unmapped address");
         reg_check(7'h26, 16'h0000, 16'hFFFF, "unmapped address");
         reg_check(7'h27, 16'h0000, 16'hFFFF, "unmapped address");
         reg_check(7'h25, 16'h0000, 16'hFFFF, "unmapped address");
@@ -1647,6 +1702,7 @@ module merano_tb;
         reg_check(7'h7F, 16'h0000, 16'hFFFF, "unmapped address");
         reg_check(WINDOW_LEN, 16'h0800, 16'h3FFF, "after writes to unmapped addresses");
         reg_check(CTRL, 16'h0000, 16'h00F3, "after writes to unmapped addresses");
+        sweep_register_map();
 
         // frames cut short write nothing
         spi.cut_frame(8, {24'd0, 1'b0, WINDOW_LEN});
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 9a6e974..32f1328 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -31,6 +31,8 @@ One command a line. Lines that start with ``#`` are comments.
 
 The stimulus starts after the testbench's reset and after ``STATUS.READY`` has been read as 1.
 
+A ``spi_w`` line may address a read-only register or an unmapped address. The chip then sets ``ACCESS_ERROR`` and changes nothing else, and the next ``spi_r 04`` line of the case expects the bit.
+
 A ``CODE_EN`` write that must meet the close-out sweep or the association at a chosen point follows the window's last sample after a ``wait``. Its timing counts from the moment the frame word of that sample is on the pins, which is when the testbench goes on to the next line. A ``CODE_EN`` write made while lags run follows the line of a sample whose lag runs, with no ``wait`` between, so that it completes in that lag. A ``spi_r 03`` line whose mask is ``0004`` expects ``STATUS.TRACKING``, which only the timing of the case decides.
 
 When the commands between two samples (SPI accesses, ``wait``, ``wait_irq``) take longer than ``GAP``, the frame word starts as soon as they have ended. A case never relies on the exact time of such a sample.
@@ -40,6 +42,11 @@ Expected reports
 
 One report a line: ``MASK W0 W1 ... Wn``, where bit ``i`` of ``MASK`` says that word ``i`` is compared. Bit 15 of ``MASK`` marks a detection report that the chip may drop because its report queue is full. If the report that arrives does not match such a line, the line is skipped and the report is compared with the next one. The timestamp words of detection reports are not compared; the testbench checks them against the report's arrival instead. Reports are listed in the order in which they must leave the chip.
 
+Access error case
+=================
+
+``access_error`` writes to the read-only registers and to unmapped addresses and reads ``EVENTS`` after each write, and it sends no sample and expects no report. It runs after ``errors`` in one run of the system testbench, with the converter seed that ``errors`` had alone (``+seed=-407131476``).
+
 Clock gate cases
 ================
 
diff --git a/tests/cases/access_error.exp b/tests/cases/access_error.exp
new file mode 100644
index 0000000..8307647
--- /dev/null
+++ b/tests/cases/access_error.exp
@@ -0,0 +1 @@
+# generated by model/gen_cases.py, do not edit
diff --git a/tests/cases/access_error.stim b/tests/cases/access_error.stim
new file mode 100644
index 0000000..aec013f
--- /dev/null
+++ b/tests/cases/access_error.stim
@@ -0,0 +1,146 @@
+# generated by model/gen_cases.py, do not edit
+# writes that land nowhere. A write to each read-only register and to unmapped addresses at
+# the edges of the register map and above it sets ACCESS_ERROR and changes nothing that is read
+# back, and a write of its own value to each writable register sets nothing. A clear of the
+# other EVENTS bits leaves ACCESS_ERROR set, and with it enabled in IRQ_MASK it raises irq.
+# Unmapped addresses read zero and set nothing.
+# reads of unmapped addresses
+spi_r 25 0000 ffff
+spi_r 26 0000 ffff
+spi_r 27 0000 ffff
+spi_r 2d 0000 ffff
+spi_r 2e 0000 ffff
+spi_r 2f 0000 ffff
+spi_r 30 0000 ffff
+spi_r 3f 0000 ffff
+spi_r 40 0000 ffff
+spi_r 7f 0000 ffff
+spi_r 04 0000 00ff
+spi_w 04 00ff
+# writes to the read-only registers, ID and VERSION read back
+spi_w 00 b2ab
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 00 4d54 ffff
+spi_w 01 fcf9
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 01 0306 ffff
+spi_w 03 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 0f ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 10 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 11 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 12 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 13 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 29 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 2a ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 2b ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 2c ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+# writes to unmapped addresses, each read back
+spi_w 25 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 25 0000 ffff
+spi_w 26 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 26 0000 ffff
+spi_w 27 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 27 0000 ffff
+spi_w 2d ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 2d 0000 ffff
+spi_w 2e ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 2e 0000 ffff
+spi_w 2f ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 2f 0000 ffff
+spi_w 30 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 30 0000 ffff
+spi_w 3f ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 3f 0000 ffff
+spi_w 40 ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 40 0000 ffff
+spi_w 7f ffff
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_r 7f 0000 ffff
+# writes of their own values to the writable registers, TMPL_D3 among them
+spi_w 02 0000
+spi_w 04 0000
+spi_w 05 0000
+spi_w 06 0000
+spi_w 07 0800
+spi_w 08 0010
+spi_w 09 0830
+spi_w 0a 0100
+spi_w 0b 0002
+spi_w 0c 4040
+spi_w 0d 0000
+spi_w 0e 000b
+spi_w 14 ffff
+spi_w 15 ffff
+spi_w 16 ffff
+spi_w 17 ffff
+spi_w 18 0040
+spi_w 19 1900
+spi_w 1a 0100
+spi_w 1b 0666
+spi_w 1c 0100
+spi_w 1d 0100
+spi_w 1e 0004
+spi_w 1f 09c4
+spi_w 20 0000
+spi_w 21 0000
+spi_w 22 0000
+spi_w 23 0000
+spi_w 24 0000
+spi_w 28 0000
+spi_r 04 0000 00ff
+spi_w 04 00ff
+spi_r 20 0001 ffff
+# a clear of the other bits leaves ACCESS_ERROR set
+spi_w 10 1234
+spi_w 04 007f
+spi_r 04 0080 00ff
+spi_w 04 00ff
+# irq on ACCESS_ERROR
+spi_w 05 0080
+spi_w 01 0000
+wait_irq 200000
+spi_r 04 0080 00ff
+spi_w 04 00ff
+spi_w 05 0000
+end
diff --git a/tests/cases/workload.stim b/tests/cases/workload.stim
index 25b23ea..e22bf26 100644
--- a/tests/cases/workload.stim
+++ b/tests/cases/workload.stim
@@ -5,7 +5,7 @@
 # and some replies are missed or joined by ghosts.
 # code 34 is the strong one, code 18 has the multipath copy
 spi_r 00 4d54 ffff
-spi_r 01 0206 ffff
+spi_r 01 0306 ffff
 # registers
 spi_w 0e 000b
 spi_w 06 0100
diff --git a/tests/lockstep/README.rst b/tests/lockstep/README.rst
index 79f693c..07c55a8 100644
--- a/tests/lockstep/README.rst
+++ b/tests/lockstep/README.rst
@@ -29,11 +29,11 @@ The compare starts at the second rising edge of ``clk`` in the first reset, wher
      - 153, 152
      - 16.4 s
    * - ``spi``
-     - reset value and read and write of every register, unmapped addresses, frames cut short, template access with and without ``CORR_EN``, ``EVENTS`` cleared against a tag error, ``irq`` and its mask, a ping inside a window, capture mode, track words read around tracking and the ``TIMESTAMP_HI`` latch across a carry
-     - 264,164
-     - 528,325
+     - reset value and read and write of every register, unmapped addresses, ``ACCESS_ERROR`` after each write outside the writable set, a read and a write of every address from 0x00 to 0x7F, frames cut short, template access with and without ``CORR_EN``, ``EVENTS`` cleared against a tag error, ``irq`` and its mask, a ping inside a window, capture mode, track words read around tracking and the ``TIMESTAMP_HI`` latch across a carry
+     - 460,772
+     - 921,541
      - 3, 3
-     - 3.4 s
+     - 5.9 s
    * - ``random_start``
      - ``rst_n`` from a random start state, register reset values, templates and a 530-sample window opened by the first sample after the reset
      - 218,161
@@ -85,6 +85,8 @@ Running
      - What it does
    * - ``make lockstep``
      - builds both testbenches into ``build/ci/lockstep``, runs every case and the three testbench runs in four jobs, with the testbench's build beside the cases, and prints ``LOCKSTEP PASS`` only if every case and run ran and matched, else ``LOCKSTEP FAIL`` with the failed ones
+   * - ``make lockstep-eco``
+     - runs ``make lockstep`` inside the patched copy of the sources of a functional ECO (``build/chip_eco/src``, which ``make eco-source`` writes), so that the RTL, both testbenches and the cases are the copy's, and builds into ``build/chip_eco/ci/lockstep``
    * - ``make lockstep-faults``
      - runs ``code_en_lanes`` twice with a fault in the copy as built, ``irq`` forced high from cycle 150,000 and the third declaration kept from the report port, and the two faults of the testbench runs above, and passes only if the compare fails on all four
    * - ``make gate-units``
@@ -127,6 +129,8 @@ In the testbench runs ``+force_cycle`` takes the first cycle that reaches ``N``,
 
 With the release 1.2 function and the gate registers of the current RTL, the 14 cases ran and matched in 41 s of four jobs after a 13 s build. The longest is ``workload`` at 2.5 million cycles. With the three testbench runs and their build of 32 to 35 s beside them, the 14 cases and three runs took 57 to 62 s in two runs after an 11 s build, where the cases alone took 39 s on the same machine.
 
+On the copy of release 2.3 (``access_error``), ``make lockstep-eco THREADS=1`` matched the 15 cases and the three testbench runs in 141 s of four jobs, 170 s with the build of ``lockstep_tb``. The ``spi`` figures above are from that copy, whose register map sweep lengthens the run.
+
 Gate enable benches
 ===================
 
diff --git a/tests/unit/top/tb_chip.v b/tests/unit/top/tb_chip.v
index 5820346..15165c2 100644
--- a/tests/unit/top/tb_chip.v
+++ b/tests/unit/top/tb_chip.v
@@ -148,7 +148,11 @@ module tb;
         end
 
         expect_read(7'h00, 16'h4D54);
-        expect_read(7'h01, 16'h0208);
+        expect_read(7'h01, 16'h0308);
+        spi_frame(8'h01, 16'hFFFF, rd);
+        expect_read(7'h04, 16'h0080);
+        spi_frame(8'h04, 16'h0080, rd);
+        expect_read(7'h01, 16'h0308);
         expect_read(7'h0E, 16'h0008);
         spi_frame(8'h06, 16'h1234, rd);
         expect_read(7'h06, 16'h1234);
diff --git a/tests/unit/top/tb_spi.v b/tests/unit/top/tb_spi.v
index 771d1e7..6b2e812 100644
--- a/tests/unit/top/tb_spi.v
+++ b/tests/unit/top/tb_spi.v
@@ -308,10 +308,12 @@ module tb;
         rst_n = 1'b1;
         #300;
 
-        // not ready: reads are zero and writes discarded
+        // not ready: reads are zero and writes discarded, unflagged
         check(blk_rst[0] == 1'b1, "cnv held");
         expect_read(7'h00, 16'h0000);
         spi_write(7'h07, 16'h1234);
+        spi_write(7'h00, 16'hFFFF);
+        spi_write(7'h7F, 16'hFFFF);
         expect_read(7'h03, 16'h0000);
         clear_done = 1'b1;
         #100;
@@ -320,7 +322,7 @@ module tb;
 
         // identity and reset values
         expect_read(7'h00, 16'h4D54);
-        expect_read(7'h01, 16'h0208);
+        expect_read(7'h01, 16'h0308);
         expect_read(7'h02, 16'h0000);
         expect_read(7'h04, 16'h0000);
         expect_read(7'h05, 16'h0000);
@@ -396,17 +398,38 @@ module tb;
                  code_en_change - last_rise, (code_en_change - last_rise) / (2.0 * CORE_HALF));
         check(cfg_code_en == 64'hA5C3_8001_7FFF_FFFE, "code enables 2");
 
-        // unmapped addresses
+        // unmapped addresses read zero and flag a write
+        expect_read(7'h25, 16'h0000);
+        expect_read(7'h30, 16'h0000);
+        expect_read(7'h7F, 16'h0000);
+        expect_read(7'h04, 16'h0000);
         spi_write(7'h25, 16'hFFFF);
+        expect_read(7'h04, 16'h0080);
+        spi_write(7'h04, 16'h0080);
         spi_write(7'h7F, 16'hFFFF);
+        expect_read(7'h04, 16'h0080);
+        spi_write(7'h04, 16'h0080);
         expect_read(7'h25, 16'h0000);
-        expect_read(7'h30, 16'h0000);
         expect_read(7'h7F, 16'h0000);
         expect_read(7'h06, 16'hA5C3);
 
-        // a cut write frame writes nothing
+        // read-only registers and the unmapped addresses next to the map flag a write
+        for (index = 16'h00; index < 16'h80; index = index + 16'd1) begin
+            if (index <= 16'h01 || index == 16'h03 || (index >= 16'h0F && index <= 16'h13)
+                || (index >= 16'h25 && index <= 16'h27) || (index >= 16'h29 && index <= 16'h30) || index == 16'h40) begin
+                spi_write(index[6:0], 16'h0000);
+                expect_read(7'h04, 16'h0080);
+                spi_write(7'h04, 16'h0080);
+            end
+        end
+        expect_read(7'h00, 16'h4D54);
+        expect_read(7'h01, 16'h0308);
+
+        // a cut write frame writes nothing and flags nothing
         spi_frame({1'b0, 7'h06}, 16'h0000, 23, rd);
         expect_read(7'h06, 16'hA5C3);
+        spi_frame({1'b0, 7'h7F}, 16'hFFFF, 23, rd);
+        expect_read(7'h04, 16'h0000);
 
         // status inputs
         st_window = 1'b1;
