# Limpkin-CHN reference model

from .acquisition import Acquisition, Detection, correlate, differential, quantize
from .arithmetic import rne, rotate_minus_j, round_half_away, sat, signed_difference, to_signed, to_unsigned
from .block import Block, Burst
from .cordic import cordic_angle
from .fft import fft16, output_words, phase_correct, stage1, stage2
from .filterbank import Filterbank, coefficients, filter_frame, filter_frames
from .permutation import IDENTITY, inverse, is_one_to_one, lane_position, pack_table, permute, unpack_table
from .tables import PREAMBLE_EXPONENTS, preamble_symbols
from .tracker import Tracker, apply_gain, frequency_from_estimate, loop_update, phase_error, rotate
from .words import pack_grant, pack_record, pack_report, unpack_grant, unpack_record, unpack_report

__all__ = [
    "Acquisition", "Block", "Burst", "Detection", "Filterbank", "IDENTITY", "PREAMBLE_EXPONENTS", "Tracker",
    "apply_gain", "coefficients", "cordic_angle", "correlate", "differential", "fft16", "filter_frame",
    "filter_frames", "frequency_from_estimate", "inverse", "is_one_to_one", "lane_position", "loop_update",
    "output_words", "pack_grant", "pack_record", "pack_report", "pack_table", "permute", "phase_correct",
    "phase_error", "preamble_symbols", "quantize", "rne", "rotate", "rotate_minus_j", "round_half_away", "sat",
    "signed_difference", "stage1", "stage2", "to_signed", "to_unsigned", "unpack_grant", "unpack_record",
    "unpack_report", "unpack_table",
]
