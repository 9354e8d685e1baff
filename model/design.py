# ============================================================================
# design.py - one set of design choices under test
# ============================================================================

import dataclasses
import functools

from .basis import FIELD_BASIS, Recursion
from .schedule import GROUPS, Schedule, Twiddles, bank_of, group_low_bit

# Setting of the design, as the RTL and the build take it
LAYERS_PER_PASS = 3


def increasing_order(pass_number):
    return range(GROUPS)


@dataclasses.dataclass(frozen=True)
class Design:
    basis:            tuple = FIELD_BASIS
    bank_map:         object = bank_of
    low_bit:          object = group_low_bit
    group_order:      object = increasing_order
    lane_constants:   bool = True
    write_depth:      int = 8              # bank or loader read to write-back, cycles
    fold_multipliers: int = 2

    @functools.cached_property
    def recursion(self):
        return Recursion(self.basis)

    @functools.lru_cache(maxsize=None)
    def schedule(self, layers_per_pass):
        return Schedule(layers_per_pass, self.low_bit)

    @functools.lru_cache(maxsize=None)
    def twiddles(self, layers_per_pass):
        schedule = self.schedule(layers_per_pass)
        return [Twiddles(plan, self.recursion, self.lane_constants) for plan in schedule.passes]


DEFAULT = Design()
