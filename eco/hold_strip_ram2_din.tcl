# Hold of strip memory 2's data input

# Sign-off of release 1.2 gives its worst hold slack, +0.024 ns at the fast corner in every mode, on
# din_q[17] to A_DIN[17] of u_strip_ram2, whose setup slack is 7.5 ns at the slow corner. Put the nearest
# spare delay cell, 134 um from the memory pin, between the net and the pin.
set spare spare_g18_dlygate4sd3_1_0
set memory u_core.u_strip_ram2.u_macro
set data [eco_pin_net $memory {A_DIN[17]}]

eco_use_spare $spare
eco_create_net eco_strip_ram2_din_17
eco_disconnect $memory {A_DIN[17]}
eco_connect $spare A $data
eco_connect $spare X eco_strip_ram2_din_17
eco_connect $memory {A_DIN[17]} eco_strip_ram2_din_17
