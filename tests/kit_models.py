import os
import pathlib

PDK_ROOT = pathlib.Path(os.environ.get('PDK_ROOT', '/opt/pdk'))
SRAM_DIR = PDK_ROOT / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_sram' / 'verilog'
CELL_DIR = PDK_ROOT / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_stdcell' / 'verilog'

# The memory wrappers with their behavioral cores
SRAM_MODELS = [SRAM_DIR / name for name in (
    'RM_IHPSG13_2P_512x32_c2_bm_bist.v',
    'RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v',
    'RM_IHPSG13_1P_256x32_c2_bm_bist.v',
    'RM_IHPSG13_1P_core_behavioral_bm_bist.v',
)]
