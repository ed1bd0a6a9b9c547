#!/usr/bin/env python3
"""usage: prove.py prepare OUT | run OUT

prepare writes the changed copies of the RTL, the harnesses and the jobs under OUT, and run proves each job
and sees each fault fail.
"""

import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / 'rtl'
HERE = ROOT / 'tests' / 'mutants'
MEAS_FILES = ['cordic_vector.v', 'serial_mult.v', 'isqrt.v', 'meas_assoc.v']
SYNC_FILES = ['sync_bit.v', 'sync_reset.v', 'clock_mux.v', 'clock_gate.v', 'clk_rst.v', 'spi_slave.v', 'spi_regs.v']
CELLS = ['tests/models/sg13g2_mux2_2.v', 'tests/models/sg13g2_slgcp_1.v']


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit('expected one match of %r' % old)
    return text.replace(old, new)


def append_before_end(text, addition):
    body = text.rstrip()
    if not body.endswith('endmodule'):
        sys.exit('no endmodule at the end')
    return body[:-len('endmodule')].rstrip() + '\n\n' + addition + '\nendmodule\n'


def mutate_step(text):
    return replace_once(text, "count <= count + 4'd1;", "count <= count + 4'd0;")


# the product as a free input outside the cycles that read it
def meas_assoc_variants():
    source = (RTL / 'meas_assoc.v').read_text()
    plain = replace_once(source, "    output wire         active\n);",
                         "    output wire         active,\n    input  wire [41:0]  product_free\n);")
    masked = replace_once(plain, "    serial_mult u_mult (", """    wire        consumed;
    wire [41:0] product_raw;

    assign consumed = cand_phase && (cand_count == 7'd12 || cand_count == 7'd24 || cand_count == 7'd36 ||
                                     cand_count == 7'd48 || cand_count == 7'd60 || cand_count == 7'd72 ||
                                     cand_count == 7'd84 || cand_count == 7'd96);
    assign product = consumed ? product_raw : product_free;

    serial_mult u_mult (""")
    masked = replace_once(masked, "        .product      (product)\n    );", "        .product      (product_raw)\n    );")
    dual = replace_once(masked, "    serial_mult u_mult (", "    serial_mult_dual u_mult (")
    dual = replace_once(dual, "        .product      (product_raw)\n    );",
                        "        .product      (product_raw),\n        .consumed     (consumed),\n"
                        "        .cand_phase   (cand_phase),\n        .cand_count   (cand_count)\n    );")
    return plain, masked, dual


def probe(text, name):
    text = replace_once(text, 'module serial_mult (', 'module %s (' % name)
    text = replace_once(text, "    output wire signed [41:0] product\n);", """    output wire signed [41:0] product,
    output wire               probe_busy,
    output wire        [3:0]  probe_count,
    output wire signed [23:0] probe_high,
    output wire        [21:0] probe_low,
    output wire               probe_low_last,
    output wire signed [20:0] probe_operand
);""")
    return append_before_end(text, """    assign probe_busy = busy;
    assign probe_count = count;
    assign probe_high = high;
    assign probe_low = low;
    assign probe_low_last = low_last;
    assign probe_operand = operand;
""")


def prepare_multiplier(out):
    plain, masked, dual = meas_assoc_variants()
    mult = (RTL / 'serial_mult.v').read_text()
    for name, meas, step in (('plain', plain, mult), ('masked', masked, mult),
                             ('plain_mutant', plain, mutate_step(mult)), ('masked_mutant', masked, mutate_step(mult))):
        folder = out / 'multiplier' / name
        folder.mkdir(parents=True, exist_ok=True)
        for file in MEAS_FILES:
            shutil.copy(RTL / file, folder / file)
        (folder / 'meas_assoc.v').write_text(meas)
        (folder / 'serial_mult.v').write_text(step)
        (folder / 'files.f').write_text(''.join('%s\n' % (folder / file) for file in MEAS_FILES))

    # fault: cycle 24 left out of the reading cycles
    folder = out / 'multiplier' / 'masked_fault'
    shutil.copytree(out / 'multiplier' / 'masked', folder, dirs_exist_ok=True)
    (folder / 'meas_assoc.v').write_text(replace_once(masked, "cand_count == 7'd24 || ", ''))
    (folder / 'files.f').write_text(''.join('%s\n' % (folder / file) for file in MEAS_FILES))

    for name, mutant in (('dual', mutate_step(mult)), ('dual_fault', short_multiplier(mult))):
        folder = out / 'multiplier' / name
        folder.mkdir(parents=True, exist_ok=True)
        for file in ['cordic_vector.v', 'isqrt.v']:
            shutil.copy(RTL / file, folder / file)
        (folder / 'meas_assoc.v').write_text(dual)
        (folder / 'serial_mult_probe.v').write_text(probe(mult, 'serial_mult_probe'))
        (folder / 'serial_mult_probe_mutant.v').write_text(probe(mutant, 'serial_mult_probe_mutant'))
        harness = (HERE / 'serial_mult_dual.v').read_text()
        if name == 'dual_fault':
            harness = replace_once(harness, "                assert (m_busy && m_count == 4'd0);\n", '')
        (folder / 'serial_mult_dual.v').write_text(harness)
        write_job(folder / 'proof.sby', 'meas_assoc', ['serial_mult_dual.v'],
                  ['serial_mult_probe.v', 'serial_mult_probe_mutant.v', 'cordic_vector.v', 'isqrt.v', 'meas_assoc.v'],
                  multiclock=False)


def short_multiplier(mult):
    return replace_once(mult, "busy <= count != 4'd10;", "busy <= count != 4'd9;")


# the SPI request synchroniser with the mutant's first stage beside its own
GHOST = """    // the mutant's first stage, a plain register, beside the real one
    reg ghost_q1;

    always @(posedge clk)
        ghost_q1 <= d;

    // a rising edge of clk seen since rst_n fell
    reg clk_before = 1'b1;
    reg rst_before = 1'b0;
    reg edge_in_reset = 1'b0;

    always @($global_clock) begin
        clk_before <= clk;
        rst_before <= rst_n;
        if (!rst_n && rst_before)
            edge_in_reset <= 1'b0;
        else if (!rst_n && clk && !clk_before)
            edge_in_reset <= 1'b1;
    end

`ifdef TEST_MODE
    // test mode takes rst_n past the synchroniser, and the minimum length of rst_n with the clock
    // running gives a rising edge inside every reset
    always @(*)
        if (rst_n && !rst_before)
            assume (edge_in_reset);
`endif

    // wherever the reset is released the two first stages hold the same value, so sync_q2 can't tell them apart
    always @(*) begin
        if (!rst_n)
            assert (!d);
        if (!rst_n && !rst_before && edge_in_reset)
            assert (!ghost_q1);
        if (rst_n)
            assert (ghost_q1 == sync_q1);
    end
"""


def prepare_synchroniser(out):
    ghost = append_before_end(replace_once((RTL / 'sync_bit.v').read_text(), 'module sync_bit (', 'module sync_bit_ghost ('),
                              GHOST)
    regs = replace_once((RTL / 'spi_regs.v').read_text(), '    sync_bit u_sync_req (', '    sync_bit_ghost u_sync_req (')
    slave = (RTL / 'spi_slave.v').read_text()
    slave_fault = replace_once(slave, """    always @(posedge clk_spi or negedge rst_n) begin
        if (!rst_n)
            clock_seen_q <= 1'b0;
        else
            clock_seen_q <= 1'b1;
    end""", """    always @(posedge clk_spi)
        clock_seen_q <= 1'b1;""")
    for name, test_mode, spi_slave in (('func', False, slave), ('test', True, slave), ('func_fault', False, slave_fault)):
        folder = out / 'synchroniser' / name
        folder.mkdir(parents=True, exist_ok=True)
        for file in SYNC_FILES:
            shutil.copy(RTL / file, folder / file)
        for cell in CELLS:
            shutil.copy(ROOT / cell, folder / pathlib.Path(cell).name)
        shutil.copy(HERE / 'spi_side.v', folder / 'spi_side.v')
        shutil.copy(HERE / 'sync_top.sv', folder / 'sync_top.sv')
        (folder / 'sync_bit_ghost.v').write_text(ghost)
        (folder / 'spi_regs.v').write_text(regs)
        (folder / 'spi_slave.v').write_text(spi_slave)
        write_job(folder / 'proof.sby', 'sync_top', ['sync_bit_ghost.v', 'sync_top.sv'],
                  [pathlib.Path(cell).name for cell in CELLS] + ['spi_side.v'] + SYNC_FILES,
                  multiclock=True, defines=['TEST_MODE'] if test_mode else [], depth=12)


def write_job(path, top, formal, sources, multiclock, defines=(), depth=3):
    define = ''.join(' -D%s' % name for name in defines)
    lines = ['[options]', 'mode prove', 'depth %d' % depth]
    if multiclock:
        lines.append('multiclock on')
    lines += ['', '[engines]', 'smtbmc yices', '', '[script]',
              'read_verilog -formal%s %s' % (define, ' '.join(formal)),
              'read_verilog %s' % ' '.join(sources),
              'prep -top %s' % top]
    if not multiclock:
        lines.append('async2sync')
    lines += ['', '[files]'] + formal + sources
    path.write_text('\n'.join(lines) + '\n')


def run(out):
    expected = {
        'multiplier/dual': 'PASS',
        'multiplier/dual_fault': None,
        'synchroniser/func': 'PASS',
        'synchroniser/test': 'PASS',
        'synchroniser/func_fault': None,
    }
    failures = 0
    for job, wanted in expected.items():
        folder = out / job
        shutil.rmtree(folder / 'proof', ignore_errors=True)
        result = subprocess.run(['sby', '-f', 'proof.sby'], cwd=folder, capture_output=True, text=True)
        (folder / 'proof.log').write_text(result.stdout + result.stderr)
        done = re.findall(r'DONE \((\w+), rc=\d+\)', result.stdout)
        verdict = done[-1] if done else 'ERROR'
        good = verdict == wanted if wanted else verdict in ('FAIL', 'UNKNOWN')
        failures += not good
        print('%-26s %-8s %s' % (job, verdict, 'as expected' if good else 'NOT AS EXPECTED'))
    return failures


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ('prepare', 'run'):
        sys.exit(__doc__)
    out = pathlib.Path(sys.argv[2]).resolve()
    if RTL in [out, *out.parents]:
        sys.exit('OUT must lie outside rtl/')
    if sys.argv[1] == 'prepare':
        prepare_multiplier(out)
        prepare_synchroniser(out)
    else:
        failures = run(out)
        print('MUTANT PROOFS %s' % ('PASS' if failures == 0 else 'FAIL'))
        sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
