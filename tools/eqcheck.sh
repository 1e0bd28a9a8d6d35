#!/bin/sh
set -eu

netlist=$1
stages=$2
dir=$3

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the
# real path of the work folder with every input copied one folder below.
rm -rf "$dir"
mkdir -p "$dir/in"
work=$(cd "$dir" && pwd -P)
cp -r "$stages" "$work/in/stages"

# SCAN
# Once the chains are stitched, scan_en is held low and scan_out leaves both sides,
# since the RTL ties it to zero.
scan=no
if grep -q 'SDF[HL]x[0-9]_ASAP7' "$netlist"; then
    scan=yes
fi

# REFERENCE
lib_words=""
for lib in $LIBERTY_FILES; do
    lib_words="$lib_words --lib $lib"
done
remove_words=""
if [ $scan = yes ]; then
    remove_words="--remove-port scan_out"
fi
gatesyn ref --top "$TOP" -G ASM_BYTES="$ASM_BYTES" $lib_words $remove_words \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# NETLIST
if [ $scan = yes ]; then
    python3 "$(dirname "$0")/drop_ports.py" "$netlist" "$work/in/net.v" "$TOP" scan_out
else
    cp "$netlist" "$work/in/net.v"
fi

# JOB
liberty=$(for lib in $LIBERTY_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@WALL_S@|$EQUIV_WALL_S|" "$EQUIV_TEMPLATE" > "$work/job.yaml"
if [ $scan = yes ]; then
    echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi

# PROOF
# Only exit 0 is a proof. 1 is a difference, and 2 or more is no answer.
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -n 5 "$work/run.log"
if [ $status -ne 0 ]; then
    echo "eqcheck ended with $status: $netlist is not proved equal to the RTL" >&2
    exit 1
fi
touch "$work/passed"
