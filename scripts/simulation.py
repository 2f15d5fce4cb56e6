import os
import subprocess

CELL_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]


def run(sources, bench, simulator, work, plusargs=(), log_name="simulation.log"):
    """the kit's models, the sources and the bench in four states; exit code and log"""
    os.makedirs(work, exist_ok=True)
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        for model in CELL_MODELS:
            handle.write(os.path.join(library, model) + "\n")
        handle.write(f"+incdir+{os.path.abspath(os.path.dirname(bench))}\n")
        for path in list(sources) + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    top = os.path.splitext(os.path.basename(bench))[0]
    result = subprocess.run([simulator, files, top] + list(plusargs), capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(work, log_name), "w") as handle:
        handle.write(log)
    return result.returncode, log
