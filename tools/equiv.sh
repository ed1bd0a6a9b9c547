#!/bin/bash
# tools/equiv.sh rtl FOLDER TOP FILELIST NETLIST [NAME=VALUE ..]
# tools/equiv.sh netlist FOLDER TOP GOLDEN NETLIST
# with EQUIV_LIBS, EQUIV_CLOCKS and optionally EQUIV_BOXES, EQUIV_HOLD, EQUIV_LEAVE_OUT, EQUIV_STAGES,
# EQUIV_MODELS, EQUIV_OPEN, EQUIV_GATE_ENABLES, EQUIV_BUDGET and EQUIV_THREADS in the environment
set -euo pipefail

kind=$1
folder=$2
top=$3
shift 3

quoted_list() {
    local joined="" item
    for item in "$@"; do
        joined="$joined${joined:+, }'$item'"
    done
    echo "[$joined]"
}

real_paths() {
    local path
    for path in "$@"; do
        realpath "$path"
    done
}

copy_netlist() {
    if [ "$(realpath "$1")" != "$folder/in/net.v" ]; then
        cp "$1" "$folder/in/net.v"
    fi
}

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$folder/in"
folder=$(realpath "$folder")
libraries=($(real_paths ${EQUIV_LIBS}))
read -r -a clocks <<< "${EQUIV_CLOCKS}"
read -r -a held <<< "${EQUIV_HOLD:-}"
constants=()
for pair in "${held[@]}"; do
    constants+=("${pair%%=*}: ${pair#*=}")
done

case $kind in
rtl)
    filelist=$1
    netlist=$2
    shift 2
    sources=($(sed -e 's@//.*@@' -e 's@#.*@@' "$filelist"))
    options=(--top "$top" --findings "$folder/in/findings.txt" -o "$folder/in/ref.v")
    for library in "${libraries[@]}"; do
        options+=(--lib "$library")
    done
    for box in ${EQUIV_BOXES:-}; do
        options+=(--blackbox "$box")
    done
    for port in ${EQUIV_LEAVE_OUT:-}; do
        options+=(--remove-port "$port")
    done
    for parameter in "$@"; do
        options+=(-G "$parameter")
    done
    gatesyn ref "${options[@]}" "${sources[@]}"
    copy_netlist "$netlist"
    golden="['in/ref.v', 'in/ref.v.boxes']"
    candidate="['in/net.v', 'in/ref.v.boxes']"

    # where the reference holds x, the netlist may take any value there, which only free registers allow
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
        golden_x=dont_care
    else
        golden_x=free
    fi
    ;;
netlist)
    cp "$1" "$folder/in/golden.v"
    copy_netlist "$2"

    # MODULE/PIN: that pin of every instance of the module is left open in the golden
    for entry in ${EQUIV_OPEN:-}; do
        python3 - "$folder/in/golden.v" "${entry%%/*}" "${entry#*/}" <<'EOF'
import re
import sys

path, module, pin = sys.argv[1:]
text = open(path).read()
instance = re.compile(r'^\s*' + re.escape(module) + r'\s+\S+\s*\(.*?\);', re.M | re.S)
connection = re.compile(r'\.' + re.escape(pin) + r'\s*\([^()]*\)')
text, count = instance.subn(lambda match: connection.sub('.%s()' % pin, match.group(0)), text)
if count == 0:
    sys.exit('no instance of %s in %s' % (module, path))
open(path, 'w').write(text)
EOF
    done
    cat /dev/null $(real_paths ${EQUIV_MODELS:-}) > "$folder/in/models.v"
    golden="['in/golden.v', 'in/models.v']"
    candidate="['in/net.v', 'in/models.v']"
    golden_x=free
    ;;
*)
    echo "unknown kind $kind" >&2
    exit 2
    ;;
esac

# job file
job=$folder/job.yaml
{
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted_list "${libraries[@]}")"
    echo "coarse_cells: true"
    echo "golden_x: $golden_x"
    echo "clock: $(quoted_list "${clocks[@]}")"

    # the rule on pulses refuses crossings between clocks and scan flops that read registers the reference
    # leaves unread, so it is off wherever either occurs
    if [ ${#clocks[@]} -gt 1 ] || [ ${#constants[@]} -gt 0 ]; then
        echo "control_rule: off"
    fi
    if [ ${#constants[@]} -gt 0 ]; then
        joined=""
        for constant in "${constants[@]}"; do
            joined="$joined${joined:+, }$constant"
        done
        echo "constants: {$joined}"
    fi
    if [ -n "${EQUIV_STAGES:-}" ]; then
        stages=$(realpath --relative-to="$folder" "$EQUIV_STAGES")
        case $stages in
        in/*) ;;
        *) echo "the stages must lie in $folder/in" >&2; exit 2 ;;
        esac
        echo "mode: replace"
        echo "hints: ['$stages']"
    elif [ $golden_x = dont_care ]; then
        echo "mode: replace"
    fi
    # clock gates read as the enables of their registers, so that gates joined or split by the layout need no partner
    if [ -n "${EQUIV_GATE_ENABLES:-}" ]; then
        echo "clock_gates: as_enables"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: ${EQUIV_BUDGET:-600}"
    echo "threads: ${EQUIV_THREADS:-4}"
} > "$job"
cat "$job"

cd "$folder"
eqcheck --config job.yaml
