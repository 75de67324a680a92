# ------------------------------------------------------------------
# settings.py  Per-tile settings carried as a buffer tag
# ------------------------------------------------------------------

from dataclasses import dataclass

from .tables import RATIO_MAX, RATIO_MIN


@dataclass(frozen=True)
class Settings:
    ratio: int = 0x100
    ghost_thr: int = 64
    ghost_shift: int = 2
    sat_knee: int = 3840

    def __post_init__(self):
        if not RATIO_MIN <= self.ratio <= RATIO_MAX:
            raise ValueError(f"ratio 0x{self.ratio:x} outside 0x100..0x1000")
        if not 0 <= self.ghost_thr < 1 << 12:
            raise ValueError("ghost_thr is 12 bits")
        if not 0 <= self.ghost_shift < 1 << 4:
            raise ValueError("ghost_shift is 4 bits")
        if not 0 <= self.sat_knee < 1 << 12:
            raise ValueError("sat_knee is 12 bits")


# APB write to RATIO
def clamp_ratio(value):
    value &= (1 << 13) - 1
    return min(max(value, RATIO_MIN), RATIO_MAX)


def ratio_from_float(ratio):
    return min(max(int(round(ratio * 256)), RATIO_MIN), RATIO_MAX)
