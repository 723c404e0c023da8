#!/usr/bin/env bash
# Corner parasitics: the flow's SPEF copies carry sign-off's capacitance
# factors, and a SPEF that is already scaled is refused
set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/tests/parasitics
rm -rf "$out"
mkdir -p "$out"
cat >"$out/run.tcl" <<TCL
source flow/scripts/parasitics.tcl
foreach {corner unit} {slow 1.12 typ 1.0 fast 0.88} {
  set copy [corner_spef tests/cases/spef_nominal.spef \$corner $out]
  set stream [open \$copy]
  set text [read \$stream]
  close \$stream
  if { ![regexp -line "^\\\\*C_UNIT \$unit PF\\\$" \$text] } {
    puts "FAIL: \$corner copy lacks *C_UNIT \$unit PF"
    exit 1
  }
  puts "pass: \$corner copy with *C_UNIT \$unit PF"
}
if { ![catch {corner_spef tests/cases/spef_scaled.spef slow $out/scaled} err] } {
  puts "FAIL: a scaled SPEF was scaled again"
  exit 1
}
puts "pass: refused a scaled SPEF: \$err"
if { ![catch {corner_spef tests/cases/spef_nominal.spef wrong $out} err] } {
  puts "FAIL: an unknown corner was accepted"
  exit 1
}
puts "pass: refused an unknown corner: \$err"
puts "parasitics: PASS"
TCL
openroad -exit -no_init -no_splash -threads 1 "$out/run.tcl" 2>&1 | tee "$out/run.log"
grep -q '^parasitics: PASS$' "$out/run.log"
