# Kit views for netlist simulation

import os

KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v",
]


def kit_path(relative):
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", relative)


def model_files():
    return [kit_path(model) for model in KIT_MODELS]


def write_file_list(path, sources):
    # Select the memories' functional models, then list every source
    with open(path, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(sources) + "\n")
