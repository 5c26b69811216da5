#!/bin/sh
# The floorplan check must fail on a placed design with a signal wire on TopMetal1
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_layers '^FAIL layers:'
