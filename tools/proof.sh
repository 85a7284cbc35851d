#!/usr/bin/env bash
# ============================================================================
# proof.sh  eqcheck of a patched RTL copy against the RTL from reset
# ============================================================================
#
# proof.sh NAME TOP PATCH HELD CLOCKS RESETS HOME LIBS THREADS WALL SOURCES...
# HELD, CLOCKS and RESETS are the job's map and lists without brackets, LIBS
# a list of Liberty files. Exit status is eqcheck's: 0 equivalent, 1 not,
# 2 no answer, 3 to 5 refused.

set -u

name=$1
top=$2
patch_file=$3
held=$4
clocks=$5
resets=$6
home=$7
libs=($8)
threads=$9
wall=${10}
shift 10
sources=("$@")

# eqcheck refuses a path through a link and inputs in its working folder,
# so it runs in the real folder with each proof one folder below
mkdir -p "$home"
home=$(realpath "$home")
work=$home/$name
rm -rf "$work"
mkdir -p "$work/design" "$work/mutant"

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

for source in "${sources[@]}"; do
  mkdir -p "$work/design/$(dirname "$source")" "$work/mutant/$(dirname "$source")"
  cp "$source" "$work/design/$source"
  cp "$source" "$work/mutant/$source"
done
patch -d "$work/mutant" -p1 --no-backup-if-mismatch < "$patch_file" > "$work/patch.log" 2>&1 || {
  cat "$work/patch.log"
  exit 5
}
if diff -rq "$work/design" "$work/mutant" > /dev/null; then
  echo "$name: the patch changed nothing"
  exit 5
fi

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------

# Both sides are read from the RTL without optimisation. The candidate must
# hold gates and no x, so its reference is lowered to single-bit cells and
# its open values are set to 0, which the reference's x allows
for side in design mutant; do
  (cd "$work/$side" && gatesyn ref --top "$top" ${libs[@]/#/--lib } --findings ../$side.findings \
     -o ../$side.ref.v "${sources[@]}") > "$work/$side.ref.log" 2>&1 || {
    tail -5 "$work/$side.ref.log"
    exit 5
  }
done

yosys -q -l "$work/lower.log" -p "$(printf 'read_liberty -lib %s; ' "${libs[@]}")read_verilog -icells $work/mutant.ref.v; \
  hierarchy -top $top; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $work/mutant.v" > /dev/null 2>&1 || {
  tail -5 "$work/lower.log"
  exit 5
}
cp "$work/mutant.ref.v.boxes" "$work/mutant.v.boxes"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Each reset is held for the first clock tick and is free after it, as the
# block may be reset in mid-traffic. Registers without a reset power up at
# any value, and the held inputs keep their value throughout
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['$name/design.ref.v', '$name/design.ref.v.boxes']
  - ['$name/mutant.v', '$name/mutant.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: reset
golden_x: dont_care
coarse_cells: true
fine_cells: both
clock: [$clocks]
reset: {$resets}
reset_cycles: 1
constants: {$held}
threads: $threads
budget_wall_s: $wall
report_json: $name/report.json
trace_vcd: $name/trace.vcd
EOF

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

start=$(date +%s)
(cd "$home" && timeout $((wall + 120)) eqcheck --config "$name/job.yaml" > "$name/eqcheck.log" 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))

grep -E "Verdict|timed out|budget" "$work/eqcheck.log" | tail -3
echo "$name: eqcheck exit $status after $seconds s" | tee "$work/result.txt"
exit $status
