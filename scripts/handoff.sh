#!/bin/bash
# Hand-off views of one level

usage() {
  echo "usage: scripts/handoff.sh LEVEL [OUT]"
  echo "  LEVEL  acl_match, acl_renc, bosna_acl, acl_match_eco or bosna_acl_eco"
  echo "  OUT    folder that gets OUT/LEVEL and OUT/logs/LEVEL (default build/handoff)"
  echo "  HANDOFF_BUILD  a folder laid out as build/ is, to read instead of build/"
  exit 2
}

fail() {
  echo "handoff $level: $*" >&2
  exit 1
}

# Read the arguments
[ $# -ge 1 ] && [ $# -le 2 ] || usage
level=$1
out=build/handoff
build=build
[ -n "$2" ] && out=$(realpath -m -s "$2")
[ -n "$HANDOFF_BUILD" ] && build=$(realpath -m -s "$HANDOFF_BUILD")
root=$(realpath "$(dirname "$0")/..")
cd "$root" || exit 1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
set -o pipefail

# Find the level's folders
# Each partition of a top is named with the folder that holds its build.
partitions=
case $level in
  acl_match | acl_renc)
    design=$level
    work=$build/$level
    signoff=$build/signoff/$level ;;
  bosna_acl)
    design=bosna_acl
    work=$build/bosna_acl
    signoff=$build/signoff/bosna_acl
    partitions="acl_match:$build/acl_match acl_renc:$build/acl_renc" ;;
  acl_match_eco)
    design=acl_match
    work=$build/acl_match_eco
    signoff=$build/signoff/acl_match_eco ;;
  bosna_acl_eco)
    design=bosna_acl
    work=$build/bosna_acl_eco
    signoff=$build/signoff/bosna_acl_eco
    partitions="acl_match:$build/acl_match_eco acl_renc:$build/acl_renc" ;;
  *) usage ;;
esac
results=$work/results/asap7/$design/base
odb=$results/6_final.odb
corners="slow typical fast"
declare -A signoff_corner=([slow]=SS [typical]=TT [fast]=FF)
declare -A platform_corner=([slow]=WC [typical]=TC [fast]=BC)

# Name each hand-off file and its source
declare -A origin
origin[$design.gds]=$results/6_final.gds
origin[$design.v]=$results/6_final.v
for mode in func shift; do
  origin[$design.$mode.sdc]=constraints/$design.$mode.sdc
done
if [ -z "$partitions" ]; then
  origin[$design.lef]=$results/$design.lef
  for corner in $corners; do
    origin[${design}_$corner.lib]=$work/views/${design}_$corner.lib
  done
fi

# Refuse a missing or empty input, naming every one
inputs="$odb $results/6_final.spef ${origin[*]}"
if [ -z "$partitions" ]; then
  inputs="$inputs $work/views/$design.spef"
fi
for partition in $partitions; do
  for corner in $corners; do
    inputs="$inputs ${partition#*:}/views/${partition%%:*}_$corner.lib"
  done
done
missing=0
for file in $inputs; do
  if [ ! -f "$file" ]; then
    echo "handoff $level: missing input $file" >&2
    missing=1
  elif [ ! -s "$file" ]; then
    echo "handoff $level: empty input $file" >&2
    missing=1
  fi
done
[ $missing -eq 0 ] || fail "stopped, no hand-off written"
echo "handoff $level: database $odb"

# Refuse outputs of an older run beside the database
for file in $results/6_final.gds $results/6_final.v $results/6_final.spef; do
  [ "$file" -ot "$odb" ] && fail "$file is older than $odb, so it is from another run"
done
if [ -z "$partitions" ]; then
  for file in ${origin[$design.lef]} $work/views/${design}_*.lib; do
    [ "$file" -ot "$odb" ] && fail "$file is older than $odb, so it is from another run"
  done
  cmp -s "$work/views/$design.spef" "$results/6_final.spef" ||
    fail "the views in $work/views were written from other parasitics than $results/6_final.spef"
fi

# Take sign-off's parasitics where its run read this database
# Sign-off extracts once and writes the same parasitics for each of its
# corners. Without a sign-off run on this database the flow's own extraction
# stands for every corner.
odb_sha=$(sha256sum "$odb" | cut -d' ' -f1)
signed_sha=
if [ -f "$signoff/report.json" ]; then
  signed_sha=$(python3 - "$signoff/report.json" "/${work##*/}/results/asap7/$design/base/6_final.odb" <<'EOF'
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
print(next((sha for path, sha in inputs.items() if ("/" + path).endswith(sys.argv[2])), ""))
EOF
  ) || fail "cannot read $signoff/report.json"
fi
if [ "$signed_sha" = "$odb_sha" ]; then
  parasitics="sign-off extraction in $signoff/parasitics"
  for corner in $corners; do
    origin[${design}_$corner.spef]=$signoff/parasitics/${signoff_corner[$corner]}.spef
  done
else
  if [ -z "$signed_sha" ]; then
    reason="no sign-off run in $signoff read it"
  else
    reason="the sign-off run in $signoff read another database"
  fi
  parasitics="the flow's extraction $results/6_final.spef at every corner, since $reason"
  for corner in $corners; do
    origin[${design}_$corner.spef]=$results/6_final.spef
  done
fi
for corner in $corners; do
  file=${origin[${design}_$corner.spef]}
  [ -s "$file" ] || fail "missing input $file"
done
echo "handoff $level: parasitics from $parasitics"
watched=$(printf '%s\n' $inputs "${origin[@]}" | LC_ALL=C sort -u)
watched_before=$(stat -c '%n %s %Y' $watched)

# Lay the folder out beside the old one and swap it in at the end
stage=$out/.$level.partial
logs=$out/logs/$level
rm -rf "$stage"
trap 'rm -rf "$stage"' EXIT
mkdir -p "$stage" "$logs" || fail "cannot write $out"

# Copy the views that the flow wrote
for name in $(printf '%s\n' "${!origin[@]}" | LC_ALL=C sort); do
  echo "handoff $level: $name from ${origin[$name]}"
  cp "${origin[$name]}" "$stage/$name" || fail "cannot copy ${origin[$name]}"
done

# Write the top's abstract and timing models, one corner a session
# The flow lists the platform's cells and the SRAMs, and each partition adds
# its view of the same corner, as the top's flow and sign-off read them.
if [ -n "$partitions" ]; then
  command -v openroad > /dev/null || fail "openroad is not on the path"
  [ -f "$flow_home/Makefile" ] || fail "missing input $flow_home/Makefile"
  flow_libs=$(make -s --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/$design/config.mk" WORK_HOME="$logs" PARTITION_VIEWS=0 \
    print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-ADDITIONAL_LIBS) ||
    fail "the flow did not list its libraries"
  for corner in $corners; do
    key=${platform_corner[$corner]}_NLDM_LIB_FILES
    libs="$(sed -n "s/^$key: //p" <<< "$flow_libs") $(sed -n 's/^ADDITIONAL_LIBS: //p' <<< "$flow_libs")"
    for partition in $partitions; do
      libs="$libs ${partition#*:}/views/${partition%%:*}_$corner.lib"
    done
    for file in $libs; do
      [ -s "$file" ] || fail "missing input $file"
    done
    echo "handoff $level: $corner views, log $logs/handoff_views_$corner.log"
    HANDOFF_CORNER=$corner HANDOFF_DESIGN=$design HANDOFF_VIEWS_DIR=$stage HANDOFF_LIBS="$libs" \
      HANDOFF_ODB=$odb HANDOFF_SPEF=${origin[${design}_$corner.spef]} HANDOFF_SDC=constraints/$design.func.sdc \
      openroad -threads 4 -exit -no_init -no_splash flow/lib/handoff_views.tcl > "$logs/handoff_views_$corner.log" 2>&1 ||
      fail "the $corner views failed, see $logs/handoff_views_$corner.log"
    grep -q '^\[ERROR' "$logs/handoff_views_$corner.log" &&
      fail "the $corner views reported an error, see $logs/handoff_views_$corner.log"
    [ -s "$stage/${design}_$corner.lib" ] || fail "the $corner session wrote no ${design}_$corner.lib"
  done
  [ -s "$stage/$design.lef" ] || fail "the slow session wrote no $design.lef"
fi

# Refuse inputs that changed while they were read
[ "$(stat -c '%n %s %Y' $watched)" = "$watched_before" ] ||
  fail "an input changed during the hand-off, a flow run may be writing $results"

# Check that every view is there
expected="$design.gds $design.lef $design.v $design.func.sdc $design.shift.sdc"
for corner in $corners; do
  expected="$expected ${design}_$corner.lib ${design}_$corner.spef"
done
for name in $expected; do
  [ -s "$stage/$name" ] || fail "$name was not written"
done

# Write the manifest
{
  echo "# $level hand-off of $odb, sha256 $odb_sha"
  echo "# Parasitics: $parasitics"
  echo "# file size sha256"
  for name in $(cd "$stage" && ls | grep -vx manifest.txt | LC_ALL=C sort); do
    echo "$name $(stat -c %s "$stage/$name") $(sha256sum "$stage/$name" | cut -d' ' -f1)"
  done
} > "$stage/manifest.txt"

# Swap the new folder in
if [ -e "$out/$level" ]; then
  [ -f "$out/$level/manifest.txt" ] || fail "$out/$level exists and holds no hand-off, left as it is"
  rm -rf "$out/$level"
fi
mv "$stage" "$out/$level"
echo "handoff $level: $(($(wc -l < "$out/$level/manifest.txt") - 3)) files in $out/$level, listed in manifest.txt"
