#!/bin/sh
# Flat clock-arrival launcher: the layout tool's timer runs scripts/flat_arrival.tcl
exec laypnr -exit "$(dirname "$0")/../scripts/flat_arrival.tcl"
