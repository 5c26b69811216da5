#!/bin/sh
# The floorplan check must fail on a placed design with two link pads out of list order
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_pad_order '^FAIL pads: north edge out of list order'
