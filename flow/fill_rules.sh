#!/usr/bin/env bash
# usage: flow/fill_rules.sh GDS OUT WINDOW...   (a window is X1,Y1,X2,Y2 in um)
set -u -o pipefail

gds=$(realpath -e "$1") || exit 1
out=$(realpath -m "$2")
shift 2
[ $# -gt 0 ] || { echo "fill_rules: no window given" >&2; exit 1; }
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
threads=${FILL_RULES_THREADS:-4}
flow=$(dirname "$0")

rm -rf "$out"
mkdir -p "$out"
klayout -zz -r "$flow/fill_windows.py" -rd input="$gds" -rd out="$out" -rd windows="$*" > "$out/windows.log" 2>&1 \
	|| { cat "$out/windows.log"; exit 1; }

# The filler rules of the maximal deck (width, space, TRANS) stand in blocks of their own there; they are taken
# with the deck's layer definitions and run alone. Check the count when the kit changes.
maximal=$deck/rule_decks/sg13g2_maximal.drc
{
	sed -n '1,/^NoMetFiller = /p' "$maximal"
	awk '/^if \$fillerRules/ {keep = 1} keep {print} keep && /^end$/ {keep = 0}' "$maximal"
	sed -n '/^puts("Number of DRC errors/,$p' "$maximal"
} > "$out/filler_maximal.drc"
rules=$(grep -c 'output("[A-Z0-9]*Fil\.' "$out/filler_maximal.drc")
[ "$rules" -eq 30 ] || { echo "fill_rules: $rules filler rules cut from $maximal, 30 expected" >&2; exit 1; }

reports=()
number=0
for window in "$@"; do
	name=window$number

	# the filler tables of the main deck (MFil.c and the like), by the kit's own table option
	python3 "$deck/run_drc.py" --path "$out/$name.gds" --run_dir "$out/$name" --mp 1 --density_thr "$threads" \
		--table activfiller --table gatpolyfiller --table metalnfiller --table topmetal1filler --table topmetal2filler \
		> "$out/$name.tables.log" 2>&1
	report=$(ls "$out/$name"/*_activfiller_*.lyrdb 2>/dev/null)
	grep -q "completed in" "$out/$name"/*_activfiller_*.log 2>/dev/null && [ -n "$report" ] \
		|| { tail -n 20 "$out/$name.tables.log"; echo "fill_rules: the filler tables did not finish on $name" >&2; exit 1; }
	reports+=("$report" "$window")

	klayout -b -r "$out/filler_maximal.drc" -rd input="$out/$name.gds" -rd topcell="$name" -rd report="$out/$name.maximal.lyrdb" \
		-rd log="$out/$name.maximal.drclog" -rd threads="$threads" -rd run_mode=deep > "$out/$name.maximal.log" 2>&1
	grep -q "Number of DRC errors for maximum rule set" "$out/$name.maximal.log" \
		|| { tail -n 20 "$out/$name.maximal.log"; echo "fill_rules: the maximal filler rules did not finish on $name" >&2; exit 1; }
	reports+=("$out/$name.maximal.lyrdb" "$window")

	klayout -b -r "$flow/fill_overlap.drc" -rd input="$out/$name.gds" -rd topcell="$name" -rd report="$out/$name.overlap.lyrdb" \
		-rd threads="$threads" > "$out/$name.overlap.log" 2>&1
	grep -q "fill_overlap: done" "$out/$name.overlap.log" \
		|| { tail -n 20 "$out/$name.overlap.log"; echo "fill_rules: the overlap check did not finish on $name" >&2; exit 1; }
	reports+=("$out/$name.overlap.lyrdb" "$window")
	number=$((number + 1))
done

python3 "$flow/fill_markers.py" "${reports[@]}" | tee "$out/markers.txt"
