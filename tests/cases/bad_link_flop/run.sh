#!/bin/sh
# The floorplan check must fail on a placed design with an input capture flop 400 um from its pad
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_link_flop '^FAIL link flops:'
