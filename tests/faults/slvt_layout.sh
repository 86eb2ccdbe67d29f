#!/bin/sh
# Deliberate test bug for sign-off's fault runs: never use this on a real build.
# It turns every other RVT logic cell of the routed DEF into SLVT with the
# project's own bad-input maker, so check-vt must fail.
set -e
tclsh tests/cases/netlist_checks/slvt_layout.tcl build/limpkin_fec/9_final.def build/limpkin_fec/9_final.slvt.def
mv build/limpkin_fec/9_final.slvt.def build/limpkin_fec/9_final.def
