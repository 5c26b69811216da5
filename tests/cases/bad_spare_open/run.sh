#!/bin/sh
# The floorplan check must fail on a placed design with one spare input left open
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_spare_open '^FAIL spares: spare_g00_nand2_1_0/A is not tied low'
