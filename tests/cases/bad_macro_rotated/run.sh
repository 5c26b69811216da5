#!/bin/sh
# The floorplan check must fail on a placed design with strip2 turned to R0
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_macro_rotated '^FAIL macros:'
