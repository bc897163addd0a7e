#!/bin/bash
# Run one mutant proof

# Usage: formal/run_proof.sh PROOF [PATCH [EXPECT]], from the project's root.
# PATCH names tests/cases/mutants/PATCH.patch and defaults to PROOF. A proof
# folder with proof.conf is a miter of the RTL against the patched copy. A
# folder without it checks a property, on the RTL as it is when PATCH is
# PROOF and otherwise on a patched copy that stands in for the RTL.
# EXPECT is pass, or fail where the mutant must give a counterexample.
# FORMAL_BUILD names the folder of the runs (build/formal/proofs).
set -u

proof=$1
patch_name=${2:-$1}
expect=${3:-pass}
root=$(pwd)
runs=${FORMAL_BUILD:-build/formal/proofs}
work=$runs/$proof/$patch_name

echo "proof $proof: $patch_name"
rm -rf "$work"
mkdir -p "$work/mutant/rtl"

# Stage the proof beside links to the sources
cp "formal/$proof"/* "$work/"
ln -s "$root/formal/common" "$work/common"
ln -s "$root/formal" "$work/formal"

# Copy the RTL and apply the mutation
if [ -f "formal/$proof/proof.conf" ] || [ "$patch_name" != "$proof" ]; then
    cp rtl/*.v rtl/*.vh "$work/mutant/rtl/"
    if ! patch -s -d "$work/mutant" -p1 < "tests/cases/mutants/$patch_name.patch"; then
        echo "FAIL  $patch_name (the patch does not apply)"
        exit 1
    fi
fi

if [ -f "formal/$proof/proof.conf" ]; then
    ln -s "$root/rtl" "$work/rtl"

    # Rename the mutated modules so that both units can stand in one miter
    for module in $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' rtl/*.v); do
        sed -i "s/\b$module\b/${module}_mutant/g" "$work"/mutant/rtl/*.v
    done

    # Write the defines and the registers that must match between the units
    skip=""
    only="*"
    defines=""
    . "formal/$proof/proof.conf"
    for define in $defines; do
        echo "\`define ${define%%=*} ${define#*=}"
    done > "$work/defines.svh"
    set -f
    if ! (cd "$work" && python3 common/state_match.py "$proof.sby" --skip $skip --only $only \
            > state_match.new); then
        echo "FAIL  $patch_name (the register list could not be made)"
        exit 1
    fi
    set +f
    mv "$work/state_match.new" "$work/state_match.svh"
elif [ "$patch_name" != "$proof" ]; then
    # Check the property on the patched copy
    ln -s mutant/rtl "$work/rtl"
else
    ln -s "$root/rtl" "$work/rtl"
fi

# Run the solver
start=$(date +%s)
(cd "$work" && sby -f "$proof.sby" > sby.log 2>&1)
status=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$work/sby.log" | tail -1)
seconds=$(( $(date +%s) - start ))
echo "$proof $patch_name ${status:-ERROR} $seconds" >> "$runs/times.txt"

# Judge the result; a time-out or an undecided induction is never a pass
if [ "$expect" = pass ] && [ "$status" = PASS ]; then
    echo "PASS  $patch_name ($proof, proved in $seconds s)"
elif [ "$expect" = fail ] && [ "$status" = FAIL ]; then
    echo "PASS  $patch_name ($proof, counterexample found in $seconds s)"
else
    echo "FAIL  $patch_name ($proof: ${status:-ERROR} after $seconds s where $expect was expected, see $work/sby.log)"
    exit 1
fi
