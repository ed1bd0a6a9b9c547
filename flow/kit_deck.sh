#!/usr/bin/env bash
# usage: flow/kit_deck.sh GDS TOP OUT
set -u -o pipefail

gds=$(realpath -e "$1") || exit 1
top=$2
# the deck resolves a relative report path against the layout's folder
out=$(realpath -m "$3")
tables=${TABLES:-main density maximal}
deck=${DECK:-$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc}
timeout_seconds=${DECK_TIMEOUT:-21600}
max_threads=${MAX_THREADS:-12}
counts="python3 $(dirname "$0")/kit_deck_counts.py"

# the extra rules gained only 10 % from 1 to 4 threads on a 400 um clip, so the threads go to the main table
declare -A threads=([main]=${MAIN_THREADS:-7} [density]=${DENSITY_THREADS:-2} [maximal]=${MAXIMAL_THREADS:-3} [antenna]=${ANTENNA_THREADS:-1})
declare -A rules=([main]=ihp-sg13g2.drc [density]=rule_decks/density.drc [maximal]=rule_decks/sg13g2_maximal.drc [antenna]=rule_decks/antenna.drc)
declare -A names=([main]=main [density]=density [maximal]=sg13g2_maximal [antenna]=antenna)
declare -A last_lines=([main]="completed in" [density]="completed in" [maximal]="completed in" [antenna]="Executing rule Ant.i")

# thread budget
total=0
for table in $tables; do
    [ -n "${rules[$table]:-}" ] || { echo "ERROR unknown table $table" >&2; exit 1; }
    total=$((total + threads[$table]))
done
if [ $total -gt $max_threads ]; then
    echo "ERROR tables ask for $total threads, at most $max_threads allowed" >&2
    exit 1
fi

mkdir -p "$out"
rm -f "$out"/*.lyrdb "$out"/*.log "$out"/*.out "$out"/*.counts "$out"/*.start "$out"/*.end "$out"/*.status "$out"/tables.txt "$out"/counts.txt
klayout -b -v > "$out/klayout_version.txt" || exit 1

# the same switches as the deck's run_drc.py gives each table, with the thread count set per table
json=$deck/../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json
[ -f "$json" ] || json=$deck/rule_decks/sg13g2_tech_default.json

# each table records its own end, because they are waited for in list order
declare -A pids
for table in $tables; do
    date +%s > "$out/$table.start"
    (
    timeout "$timeout_seconds" klayout -b -r "$deck/${rules[$table]}" \
        -rd input="$gds" -rd topcell="$top" \
        -rd report="$out/$table.lyrdb" -rd log="$out/$table.log" \
        -rd tables="${names[$table]}" -rd threads="${threads[$table]}" -rd run_mode=deep \
        -rd drc_json="$json" -rd drc_json_default="$deck/rule_decks/sg13g2_tech_default.json" \
        -rd precheck_drc=false -rd disable_extra_rules=false \
        -rd no_feol=false -rd no_beol=false -rd no_offgrid=false -rd no_angle=false \
        -rd no_forbidden=false -rd no_pin=false -rd no_recommended=false \
        -rd density=true -rd density_sanity=false \
        > "$out/$table.out" 2>&1
    echo $? > "$out/$table.status"
    date +%s > "$out/$table.end"
    ) &
    pids[$table]=$!
    echo "started $table, ${threads[$table]} threads, pid ${pids[$table]}"
done

# wait and count
failed=0
printf "%-8s %-20s %-20s %8s %5s %8s %s\n" table start end seconds exit markers status > "$out/tables.txt"
for table in $tables; do
    wait "${pids[$table]}"
    status=$(cat "$out/$table.status" 2>/dev/null || echo lost)
    start=$(cat "$out/$table.start")
    end=$(cat "$out/$table.end" 2>/dev/null || date +%s)
    result=finished
    markers=-
    if [ $status = 124 ]; then
        result="timed out after $timeout_seconds s"
    elif [ $status != 0 ]; then
        result="deck failed, see $table.out"
    elif ! grep -q "${last_lines[$table]}" "$out/$table.log" 2>/dev/null; then
        result="no line '${last_lines[$table]}' in $table.log"
    elif ! $counts "$out/$table.lyrdb" > "$out/$table.counts" 2>> "$out/$table.out"; then
        result="report unreadable, see $table.out"
    else
        markers=$(awk '{n += $2} END {print n + 0}' "$out/$table.counts")
        sed "s/^/$table /" "$out/$table.counts" >> "$out/counts.txt"
    fi
    [ "$result" = finished ] || failed=1
    printf "%-8s %-20s %-20s %8d %5s %8s %s\n" "$table" \
        "$(date -u -d @"$start" +%FT%T)" "$(date -u -d @"$end" +%FT%T)" \
        $((end - start)) $status "$markers" "$result" >> "$out/tables.txt"
done

touch "$out/counts.txt"
cat "$out/tables.txt"
exit $failed
