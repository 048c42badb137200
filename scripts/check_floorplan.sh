#!/bin/sh
CHECK_DB=${1:-build/wpf_slice/place.odb} exec openroad -no_init -exit scripts/check_floorplan.tcl
