#!/usr/bin/env bash
# Equivalence of a layout netlist with its RTL
set -euo pipefail

usage() {
    echo "usage: tools/equivalence.sh --top T --work DIR (--odb FILE | --netlist FILE) [--clock C].. [--blackbox M].." >&2
    echo "           [--golden-netlist FILE] [--golden-x free|dont_care] [--hints DIR]" >&2
    echo "           [--scan-enable PORT] [--scan-out PORT] [--reset PORT=LEVEL].. [--reset-cycles N]" >&2
    echo "           [--threads N] [--wall S] -- SOURCES.." >&2
    exit 5
}

top=""
work=""
odb=""
netlist=""
golden_netlist=""
golden_x=free
hints=""
clocks=()
boxes=()
scan_enable=""
scan_out=""
resets=()
reset_cycles=20
threads=4
wall=1800
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --odb) odb=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --golden-netlist) golden_netlist=$2; shift 2 ;;
        --golden-x) golden_x=$2; shift 2 ;;
        --hints) hints=$2; shift 2 ;;
        --clock) clocks+=("$2"); shift 2 ;;
        --blackbox) boxes+=("$2"); shift 2 ;;
        --scan-enable) scan_enable=$2; shift 2 ;;
        --scan-out) scan_out=$2; shift 2 ;;
        --reset) resets+=("$2"); shift 2 ;;
        --reset-cycles) reset_cycles=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --wall) wall=$2; shift 2 ;;
        --) shift; break ;;
        *) usage ;;
    esac
done
sources=("$@")
if [ -z "$top" ] || [ -z "$work" ] || [ -z "$odb$netlist" ] || [ ${#clocks[@]} -eq 0 ] || [ ${#sources[@]} -eq 0 ]; then
    usage
fi
case $golden_x in free|dont_care) ;; *) usage ;; esac
if [ -n "$golden_netlist" ] && { [ -n "$hints" ] || [ "$golden_x" != free ] || [ ${#resets[@]} -gt 0 ]; }; then
    echo "equivalence: a golden netlist is compared register by register, without hints, x or resets" >&2
    exit 5
fi
started=$SECONDS

# Work in the real folder with the inputs one level down, because the checker refuses a
# path through a symbolic link and inputs in its own working folder.
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$inputs"
echo "equivalence: $top in $work"

# standard cells of the slow corner, as in synthesis
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
    libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for library in "${libraries[@]}"; do
    [ -r "$library" ] || { echo "equivalence: no library $library" >&2; exit 5; }
done

# write the netlist from the database, or take the top's module from a netlist file
cut_args=()
if [ -n "$scan_out" ]; then cut_args+=(--remove-port "$scan_out"); fi
if [ -n "$odb" ]; then
    echo "equivalence: writing the netlist from $odb"
    EQ_ODB=$odb EQ_NETLIST=$inputs/$top.v EQ_REMOVE_PORTS=$scan_out \
        laypnr -no_splash -threads 1 -exit tools/equivalence_netlist.tcl
else
    echo "equivalence: taking $top from the netlist $netlist"
    python3 tools/netlist_cut.py --module "$top" "${cut_args[@]}" "$netlist" "$inputs/$top.v"
fi
[ -s "$inputs/$top.v" ] || { echo "equivalence: no netlist written" >&2; exit 5; }

# a netlist in place of the RTL, such as the synthesis netlist of a chained proof
if [ -n "$golden_netlist" ]; then
    echo "equivalence: taking $top from the golden netlist $golden_netlist"
    python3 tools/netlist_cut.py --module "$top" "${cut_args[@]}" "$golden_netlist" "$inputs/golden.v"
fi

# write the reference
echo "equivalence: writing the reference from ${#sources[@]} source words"
reference_args=(--top "$top" --threads "$threads" --findings "$inputs/findings.txt" -o "$inputs/reference.v")
for library in "${libraries[@]}"; do reference_args+=(--lib "$library"); done
for box in "${boxes[@]}"; do reference_args+=(--blackbox "$box"); done
if [ -n "$scan_out" ]; then reference_args+=(--remove-port "$scan_out"); fi
gatesyn ref "${reference_args[@]}" "${sources[@]}"
[ -s "$inputs/reference.v" ] || { echo "equivalence: no reference written" >&2; exit 4; }
[ -f "$inputs/reference.v.boxes" ] || : > "$inputs/reference.v.boxes"

# Report the findings. Under golden_x: free the netlist has to agree whatever an x holds,
# and under dont_care an x may hold whatever serves.
if grep -q "^stop" "$inputs/findings.txt"; then
    echo "equivalence: the reference was refused" >&2
    grep "^stop" "$inputs/findings.txt" >&2
    exit 4
fi
summary=$(awk '$1 !~ /^(wire|memory|module|file)$/ {print $1}' "$inputs/findings.txt" | sort | uniq -c | awk '{print $2, $1}' | paste -sd, - | sed 's/,/, /g')
echo "equivalence: findings of the reference: ${summary:-none}"

# Copy the synthesis stages, each with the black boxes appended, because the checker reads
# every stage on its own and leaves a stage out whose boxes are defined nowhere.
if [ -n "$hints" ]; then
    [ -f "$hints/ladder.txt" ] || { echo "equivalence: no stages in $hints" >&2; exit 5; }
    cp -r "$hints" "$inputs/stages"
    for stage in "$inputs"/stages/*.v; do
        cat "$inputs/reference.v.boxes" >> "$stage"
    done
    echo "equivalence: hints from $hints"
fi

# write the job
{
    echo "input_paths:"
    if [ -n "$golden_netlist" ]; then
        echo "  - ['in/golden.v', 'in/reference.v.boxes']"
    else
        echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    fi
    echo "  - ['in/$top.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    if [ -n "$golden_netlist" ]; then
        echo "registers: paired"
    else
        echo "mode: replace"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
    fi
    printf "clock: [%s]\n" "$(printf "%s, " "${clocks[@]}" | sed 's/, $//')"
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$scan_enable" ]; then
        echo "constants: {$scan_enable: 0}"
    fi
    if [ ${#resets[@]} -gt 0 ]; then
        printf "reset: {%s}\n" "$(printf "%s, " "${resets[@]}" | sed 's/=/: /g; s/, $//')"
        echo "reset_cycles: $reset_cycles"
    fi
    if [ -n "$hints" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# run the check; only exit 0 passes
echo "equivalence: checking with $threads threads, at most $wall s"
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$work/report.json" 2>/dev/null || echo "no report")
elapsed=$((SECONDS - started))
if [ $status -eq 0 ]; then
    echo "equivalence: $top PASS ($verdict, exit 0) in $elapsed s"
else
    echo "equivalence: $top FAIL ($verdict, exit $status) in $elapsed s"
fi
exit $status
