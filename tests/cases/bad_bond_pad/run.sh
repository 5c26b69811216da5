#!/bin/sh
# The floorplan check must fail on a pad without a bond pad and on a bond pad off the centre of its pad
exec sh "$(dirname "$0")/../floorplan_case.sh" bad_bond_pad '^FAIL pads: u_pad_irq has 0 bond pads outside it' '^FAIL pads: bond pad .* of u_pad_li_valid is 3.00 um off the centre of the pad'
