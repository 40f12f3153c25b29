#!/bin/sh
# Flat timing launcher: the layout tool's timer runs scripts/flat_timing.tcl
exec laypnr -exit "$(dirname "$0")/../scripts/flat_timing.tcl"
