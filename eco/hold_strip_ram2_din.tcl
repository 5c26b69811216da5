# Hold of strip memory 2's data input

# Sign-off of release 1.2 gives its worst hold slack on din_q[15] to A_DIN[15] of u_strip_ram2, at the fast
# corner in every mode. Put the nearest spare delay cell between the net and the memory pin.
set spare spare_g18_dlygate4sd3_1_0
set memory u_core.u_strip_ram2.u_macro
set data [eco_pin_net $memory {A_DIN[15]}]

eco_use_spare $spare
eco_create_net eco_strip_ram2_din_15
eco_disconnect $memory {A_DIN[15]}
eco_connect $spare A $data
eco_connect $spare X eco_strip_ram2_din_15
eco_connect $memory {A_DIN[15]} eco_strip_ram2_din_15
