#!/bin/sh
# The floorplan check must fail on a placed design with a decap against a spare cell
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_decap_spare '^FAIL decap: a decap at .* abuts spare_g'
