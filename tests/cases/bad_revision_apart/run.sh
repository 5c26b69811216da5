#!/bin/sh
# The floorplan check must fail on a placed design whose revision bit 3 has its ties 100 um apart
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_revision_apart '^FAIL revision: the ties of bit 3 lie'
