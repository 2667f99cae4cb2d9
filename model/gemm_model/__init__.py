# ============================================================================
# __init__.py -- bit-exact reference model of the engine
# ============================================================================

from .arith import cast, dequantize, lane_step, output_scale
from .engine import Engine, JobConfig, run_blocks, run_job
from .fp8 import E4M3, E5M2

__all__ = [
    "E4M3", "E5M2", "Engine", "JobConfig", "cast", "dequantize", "lane_step",
    "output_scale", "run_blocks", "run_job",
]
