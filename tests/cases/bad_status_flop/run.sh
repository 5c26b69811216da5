#!/bin/sh
# The floorplan check must fail on a placed design with the irq port register 400 um from its pad
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_status_flop '^FAIL status flops:'
