#!/bin/bash
# Usage: mutant.sh JOB FOLDER TOP 'REFERENCE OPTIONS' SOURCES..
# The reference is the RTL as it stands; the candidate is a copy with tests/cases/mutants/JOB.patch applied
# (JOB.LEVEL falls back on the patch of JOB, and a control job has none), read the same way and lowered to
# Yosys's gate cells, which the checker takes on the candidate side. FOLDER must be a real path, since the checker refuses links.
set -euo pipefail
job=$1
out=$2
top=$3
read_options=$4
shift 4

rm -rf "$out"
mkdir -p "$out/inputs" "$out/mutant"

# MUTANT COPY
cp -r rtl "$out/mutant/rtl"
for patch in "tests/cases/mutants/$job.patch" "tests/cases/mutants/${job%%.*}.patch"; do
    if [ -f "$patch" ]; then
        patch -s -d "$out/mutant" -p1 < "$patch"
        break
    fi
done
golden=()
candidate=()
for file in "$@"; do
    golden+=("$(realpath "$file")")
    case $file in
        rtl/*) candidate+=("$out/mutant/$file") ;;
        *) candidate+=("$(realpath "$file")") ;;
    esac
done
read -r -a options <<< "--top $top $read_options"

# REFERENCE AND CANDIDATE
gatesyn ref "${options[@]}" --findings "$out/inputs/reference.findings" \
    -o "$out/inputs/reference.v" "${golden[@]}" > "$out/reference.log" 2>&1
gatesyn ref "${options[@]}" --findings "$out/mutant.findings" \
    -o "$out/mutant.v" "${candidate[@]}" > "$out/mutant.log" 2>&1
cp "$out/mutant.v.boxes" "$out/inputs/candidate.v.boxes"

# The x constants that lowering leaves at out-of-range selects are taken as 0; the reference keeps them free.
TMPDIR=/tmp yosys -q -l "$out/lower.log" -p "read_verilog -sv -icells $out/mutant.v; read_verilog -lib $out/mutant.v.boxes; hierarchy -top $top; \
    proc; memory_map; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $out/inputs/candidate.v"

# CHECK
sed -e "s/^threads: .*/threads: ${EQ_THREADS:-4}/" -e "s|@KIT@|$KIT|g" "tools/equivalence/mutants/$job.yaml" > "$out/job.yaml"
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "$status" > exit
echo "$job: exit $status, $(grep -h "Verdict" eqcheck.out | sed 's/.*Verdict/Verdict/' || echo 'no verdict')"
