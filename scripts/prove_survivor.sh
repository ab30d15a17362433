#!/usr/bin/env bash
# ----------------------------------------------------------------------
# prove_survivor.sh    Link slice proved equal to a mutated copy
# ----------------------------------------------------------------------
# Usage: prove_survivor.sh [-f] [-e [-k]] MUTANT.sed
# -f takes the failover revision's RTL. -e models the slice's clock gate
# as a register enable, and -k first tries k-induction with the lemmas of
# tests/survivors/lemmas.svh, going on to the proof without them when
# that does not pass (section "Survivor proofs" of tests/README.rst).
# Exit 0 when the proof holds, 1 when the two slices can differ, 2 when
# the proof could not complete.
set -uo pipefail
cd "$(dirname "$0")/.."

failover=0
enable_model=0
lemmas=0
while getopts fek option; do
  case $option in
    f) failover=1 ;;
    e) enable_model=1 ;;
    k) lemmas=1 ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
case_file=${1:?usage: prove_survivor.sh [-f] MUTANT.sed}

name=$(basename "$case_file" .sed)
[ $lemmas -eq 1 ] && [ $enable_model -eq 0 ] && { echo "prove_survivor: -k needs -e"; exit 2; }
[ $enable_model -eq 1 ] && name=${name}_enable
[ $lemmas -eq 1 ] && name=${name}_lemmas
[ $failover -eq 1 ] && name=failover_$name
build=build/checks/survivors/$name
rm -rf "$build"
mkdir -p "$build"

# ----------------------------------------------------------------------
# Reference and mutated copies of the RTL
# ----------------------------------------------------------------------

slice_files="mcr_pkg mcr_link_slice mcr_link_dequeue mcr_link_regs mcr_clock_gate
             mcr_secded64_syndrome mcr_secded64_correct"

for side in gold mutant; do
  mkdir -p "$build/$side"
  cp rtl/*.sv "$build/$side/"
  if [ $failover -eq 1 ]; then
    patch -p2 -d "$build/$side" --batch --forward --fuzz=0 --no-backup-if-mismatch \
      --reject-file=- < eco/failover.patch > "$build/$side/patch.log" 2>&1 \
      && ! grep -Eiq 'offset|fuzz|fail|reject' "$build/$side/patch.log" \
      || { cat "$build/$side/patch.log"; echo "prove_survivor: eco/failover.patch does not apply exactly"; exit 2; }
  fi
  mkdir "$build/$side/unused"
  for file in "$build/$side"/*.sv; do
    [[ " $(echo $slice_files) " == *" $(basename "$file" .sv) "* ]] || mv "$file" "$build/$side/unused/"
  done
  sed -i -f tests/survivors/open_slice.sed "$build/$side/mcr_link_slice.sv"
  grep -q 'proof_queue u_queue' "$build/$side/mcr_link_slice.sv" \
    || { echo "prove_survivor: the slice's macro was not found"; exit 2; }
done

# A mutant that changes nothing would prove trivially
before=$(cat "$build"/mutant/*.sv | md5sum)
sed -i -f "$case_file" "$build"/mutant/*.sv
after=$(cat "$build"/mutant/*.sv | md5sum)
[ "$before" != "$after" ] || { echo "prove_survivor: $case_file changed nothing"; exit 2; }

# The mutated copy's modules and package take their own names
sed -i -E 's/\bmcr_/mut_mcr_/g' "$build"/mutant/*.sv
for file in $slice_files; do
  mv "$build/mutant/$file.sv" "$build/mutant/mut_$file.sv"
done

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

define=
[ $failover -eq 1 ] && define="-D FAILOVER"
sources="$(printf 'gold/%s.sv ' $slice_files)$(printf 'mutant/mut_%s.sv ' $slice_files)"

if [ $enable_model -eq 0 ]; then
  # Clocks are sampled as signals (multiclock), so that the clock gate's
  # latch and the gated clock are modelled as the cell works
  {
    echo "[options]"
    echo "mode prove"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    echo "read_slang $define ${sources}proof_queue.sv icg_model.sv proof_top.sv --top proof_top"
    echo "prep -top proof_top"
    echo
    echo "[files]"
    for file in "$build"/gold/*.sv "$build"/mutant/*.sv; do
      echo "${file#$build/} $(realpath "$file")"
    done
    echo "proof_queue.sv $(realpath tests/survivors/proof_queue.sv)"
    echo "icg_model.sv $(realpath tests/common/icg_model.sv)"
    echo "proof_top.sv $(realpath tests/survivors/proof_top.sv)"
  } > "$build/proof.sby"
else
  # One clock: every register behind a slice's clock gate becomes a
  # register on clk that loads only while the gate's enable is high
  cp tests/survivors/proof_queue.sv tests/survivors/icg_enable.sv tests/survivors/proof_top.sv \
     tests/survivors/lemmas.svh "$build/"

  # $1: name of the flat design, $2: further read options
  flatten_enabled() {
    (cd "$build" && yosys -q -l "$1.log" -p "read_slang $define $2 ${sources}proof_queue.sv icg_enable.sv proof_top.sv --top proof_top; hierarchy -top proof_top; proc; flatten; memory; opt_clean; write_json $1_flat.json") > /dev/null 2>&1 \
      || { tail -5 "$build/$1.log"; echo "prove_survivor FAIL: $name, the harness did not elaborate"; exit 2; }
    python3 scripts/gate_to_enable.py "$build/$1_flat.json" "$build/$1.json" \
      || { echo "prove_survivor FAIL: $name, the clock gates could not be made enables"; exit 2; }
  }

  if [ $lemmas -eq 1 ]; then
    flatten_enabled induction "-D LEMMAS"
    {
      echo "[options]"
      echo "mode prove"
      echo "depth ${INDUCTION_DEPTH:-4}"
      echo
      echo "[engines]"
      echo "smtbmc yices"
      echo
      echo "[script]"
      echo "read_json induction.json"
      echo "prep -top proof_top"
      echo
      echo "[files]"
      echo "induction.json $(realpath "$build/induction.json")"
    } > "$build/induction.sby"
    timeout "${PROOF_TIMEOUT:-1200}" sby -f -d "$build/induction" "$build/induction.sby" > "$build/induction.log" 2>&1
    status=$?
    result=$(grep -Eo 'DONE \((PASS|FAIL|UNKNOWN|ERROR)[^)]*\)' "$build/induction.log" | tail -1)
    echo "$name: k-induction with the lemmas: ${result:-no result, sby exit $status}"
    if [[ $result == "DONE (PASS"* ]] && [ $status -eq 0 ]; then
      echo "prove_survivor PASS: $name, by k-induction with the lemmas"
      exit 0
    fi
    # A lemma that fails or does not close the induction proves nothing,
    # and the proof without the lemmas decides
    grep -E 'failed assertion' "$build/induction.log" | head -3
    echo "$name: the lemmas did not close the proof; proof without them follows"
  fi

  flatten_enabled enabled ""
  {
    echo "[options]"
    echo "mode prove"
    echo
    echo "[engines]"
    echo "abc pdr"
    echo
    echo "[script]"
    echo "read_json enabled.json"
    echo "prep -top proof_top"
    echo
    echo "[files]"
    echo "enabled.json $(realpath "$build/enabled.json")"
  } > "$build/proof.sby"
fi

log=$build/proof.log
timeout "${PROOF_TIMEOUT:-1200}" sby -f -d "$build/run" "$build/proof.sby" > "$log" 2>&1
status=$?
result=$(grep -Eo 'DONE \((PASS|FAIL|UNKNOWN|ERROR)[^)]*\)' "$log" | tail -1)
echo "$name: ${result:-no result, sby exit $status}"
case $result in
  "DONE (PASS"*)
    [ $status -eq 0 ] || { echo "prove_survivor FAIL: $name, sby exit $status"; exit 2; }
    echo "prove_survivor PASS: $name"
    exit 0 ;;
  "DONE (FAIL"*)
    grep -E 'Assert failed|failed assertion' "$log" | head -5
    echo "prove_survivor FAIL: $name, the slices differ, trace under $build/run"
    exit 1 ;;
  *)
    tail -15 "$log"
    echo "prove_survivor FAIL: $name, the proof did not complete, log in $log"
    exit 2 ;;
esac
