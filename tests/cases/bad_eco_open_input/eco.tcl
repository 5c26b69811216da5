# A spare NAND taken into use with one input left open

eco_use_spare spare_g00_nand2_1_0
eco_create_net eco_open_input
eco_connect spare_g00_nand2_1_0 A [eco_pin_net spare_g00_nand2_1_1 A]
eco_connect spare_g00_nand2_1_0 Y eco_open_input
