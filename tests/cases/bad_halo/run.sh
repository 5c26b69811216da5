#!/bin/sh
# The floorplan check must fail on a placed design with a cell in the pin-side halo of strip0
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_halo '^FAIL halos:'
