"""Writes the engine's ROM (rtl/trk_program.v) and the listing of the specification from the model's program."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import tracker  # noqa: E402

ROM = os.path.join(ROOT, 'rtl', 'trk_program.v')
ENGINE = os.path.join(ROOT, 'rtl', 'trk_engine.v')
SPEC = os.path.join(ROOT, 'doc', 'spec', 'tracker.rst')
ADDRESS_BITS = 9


def rom_text():
    lines = [
        '// written by tests/unit/track/gen_rom.py from the model\'s program; do not edit',
        'module trk_program (',
        '    input  wire [%d:0]  addr,' % (ADDRESS_BITS - 1),
        '    input  wire [2:0]  program_select,',
        '    input  wire [4:0]  mode,',
        '    output reg  [%d:0] word,' % (tracker.WORD_BITS - 1),
        '    output reg  [%d:0]  entry,' % (ADDRESS_BITS - 1),
        '    output reg  [10:0] writeback',
        ');',
        '',
        '    // entry points: %s' % ', '.join(tracker.PROGRAM_NAMES),
        '    always @(*) begin',
        '        case (program_select)',
    ]
    for index, name in enumerate(tracker.PROGRAM_NAMES):
        lines.append("            3'd%d: entry = %d'd%d;" % (index, ADDRESS_BITS, tracker.ENTRIES[name]))
    lines += [
        "            default: entry = %d'd0;" % ADDRESS_BITS,
        '        endcase',
        '    end',
        '',
        '    // write-back modes: shift, exponent term, exponent register, limit',
        '    always @(*) begin',
        '        case (mode)',
    ]
    for index, (shift, var, set_, clamp) in enumerate(tracker.WRITE_BACK_MODES):
        lines.append("            5'd%d: writeback = {6'd%d, 2'd%d, 1'd%d, 2'd%d};" % (index + 1, shift, var, set_, clamp))
    lines += [
        "            default: writeback = 11'd0;",
        '        endcase',
        '    end',
        '',
        '    always @(*) begin',
        '        case (addr)',
    ]
    digits = (tracker.WORD_BITS + 3) // 4
    for address, instruction in enumerate(tracker.PROGRAM):
        lines.append("            %d'd%d: word = %d'h%0*x;" % (ADDRESS_BITS, address, tracker.WORD_BITS, digits,
                                                            instruction.encode()))
    lines += [
        "            default: word = %d'h%0*x;" % (tracker.WORD_BITS, digits, tracker.Instruction(tracker.END).encode()),
        '        endcase',
        '    end',
        '',
        'endmodule',
    ]
    return '\n'.join(lines) + '\n'


def listing_block():
    return '\n'.join('   ' + line if line else '' for line in tracker.listing())


def engine_codes():
    """Register count and operand and destination codes as the engine declares them."""
    with open(ENGINE) as handle:
        text = handle.read()
    registers = int(re.search(r'localparam integer REGISTERS = (\d+);', text).group(1))
    codes = {name: int(value) for name, value in re.findall(r"localparam \[4:0\] (\w+) = 5'd(\d+);", text)}
    return registers, codes


def model_code(name):
    """The model's code for one of the engine's names, such as SOURCE_A_NM0 or SOURCE_B_2P21."""
    port, key = re.match(r'(SOURCE_A|SOURCE_B|DEST)_(\w+)', name).groups()
    if port == 'DEST':
        return tracker.DEST_CODES[key]
    powers = {'ONE': tracker.ONE, '2P17': 1 << 17, '2P21': 1 << 21, '2P22': 1 << 22, '3P21': 3 << 21}
    source = powers.get(key, int(key) if key.isdigit() else key)
    return (tracker.CODES_A if port == 'SOURCE_A' else tracker.CODES_B)[source]


def check():
    """The ROM in the RTL must be the model's program, and the engine must decode it as the model does."""
    if len(tracker.PROGRAM) > (1 << ADDRESS_BITS):
        raise SystemExit('the program does not fit the ROM')
    with open(ROM) as handle:
        if handle.read() != rom_text():
            raise SystemExit('rtl/trk_program.v differs from the model program; run tests/unit/track/gen_rom.py')
    registers, codes = engine_codes()
    if registers != tracker.REGISTERS:
        raise SystemExit('the engine has %d registers, the model %d' % (registers, tracker.REGISTERS))
    for name, value in codes.items():
        if model_code(name) != value:
            raise SystemExit('the engine codes %s as %d, the model as %d' % (name, value, model_code(name)))


def update_spec():
    with open(SPEC) as handle:
        text = handle.read()
    pattern = re.compile(r'(\.\. code-block:: text\n   :name: microprogram\n\n)(.*?)(\n\n(?=\S))', re.S)
    if not pattern.search(text):
        raise SystemExit('no microprogram listing in %s' % SPEC)
    text = pattern.sub(lambda match: match.group(1) + listing_block() + match.group(3), text)
    with open(SPEC, 'w') as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--check', action='store_true', help='only compare the ROM with the model')
    parser.add_argument('--spec', action='store_true', help='also replace the listing in the specification')
    args = parser.parse_args()
    if args.check:
        check()
        return
    with open(ROM, 'w') as handle:
        handle.write(rom_text())
    if args.spec:
        update_spec()
    for name in tracker.PROGRAM_NAMES:
        print('%-8s entry %3d, %3d cycles an axis' % (name, tracker.ENTRIES[name], tracker.PROGRAM_CYCLES[name]))
    print('%d words, %d registers' % (len(tracker.PROGRAM), tracker.REGISTERS_USED))


if __name__ == '__main__':
    main()
