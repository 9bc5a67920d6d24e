#!/bin/bash
# The kit's antenna rules on a level's GDS, counted the strict way: a
# driver or diode protects a gate only from the metal (or via) layer that
# joins it to that gate, and the limits without a diode hold for every
# layer. The kit's own antenna deck gives a net its diode figures as soon as
# any diffusion joins it on any layer, so it passes a gate whose long wire
# reaches the driver only through a higher metal. This script writes a copy
# of the kit's deck with that one change into the output folder (the copy is
# not kept in the project) and runs it with KLayout on the GDS, with the
# metal and the gates inside the memories and the partitions.
#
#   gds_check.sh GDS TOPCELL OUT THREADS [ODB]
#
# With the level's final database (ODB) the marked gates are also listed by
# the instance that holds them.
#
# It fails when any rule reports a marker, except a gate whose cumulative
# metal figure is over the rule's 200 and at most 220, which is listed and
# stands, and when the deck or KLayout cannot run or the report lacks a rule
# that the deck must write.
set -u
gds=$1 top=$2 out=$3 threads=$4 odb=${5:-}
fail() { echo "FAIL antenna $top: $*"; exit 1; }
[ -f "$gds" ] || fail "no GDS $gds"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no kit antenna deck in $decks"
command -v klayout > /dev/null || fail "klayout is not on PATH"
mkdir -p "$out" || fail "cannot make $out"
# KLayout takes a relative report path from the layout's folder
gds=$(realpath "$gds") out=$(realpath "$out")
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log"

# 1. no net is taken to carry a protection diode, so the no-diode limits
#    (Ant.b, Ant.d) apply throughout;
# 2. each layer's ratio is taken as zero for a gate that a diffusion joins
#    through that layer and those below it, and counted otherwise.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc" || fail "cannot write the deck"
# each change must have landed exactly where expected, or the deck is not
# the strict one
[ "$(grep -c "put('has_diode', 0)" "$out/strict.drc")" = 1 ] || fail "the deck's diode flag was not found"
[ "$(grep -c '{ "d" => diode, var =>' "$out/strict.drc")" = 1 ] || fail "the deck's layer ratio inputs were not found"
[ "$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc")" = 1 ] || fail "the deck's layer ratio was not found"
[ "$(grep -c "^ *script_dir = '$decks'" "$out/strict.drc")" = 1 ] || fail "the deck's script folder was not found"

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1 || { tail -20 "$out/klayout.log"; fail "KLayout stopped"; }
echo "antenna $top: KLayout ran $(( $(date +%s) - start )) s"
${PYTHON_EXE:-python3} "$(dirname "$0")/report.py" "$out/antenna.lyrdb" "$top" "$out/markers.tsv"
status=$?
if [ $status -ne 0 ] && [ -n "$odb" ] && [ -s "$out/markers.tsv" ]; then
  ODB="$odb" MARKERS="$out/markers.tsv" openroad -no_init -exit "$(dirname "$0")/where.tcl" 2>&1 | grep '^  gate at' | head -40
fi
exit $status
