"""Register map and the effect of an APB setup sequence on the core."""

from dataclasses import dataclass, field

from .tracker import Tracker

CTRL = 0x004
FRAME_LEN = 0x00C
PHASE_SCALE = 0x010
THRESHOLD = 0x014
VOTE = 0x018
STREAM_CFG = 0x020
COEF_DATA = 0x080
COEF_LOAD = 0x0A0
TABLE_SEL = 0x100
TABLE_DATA_LO = 0x104
TABLE_DATA_HI = 0x108
TABLE_CMD = 0x10C


@dataclass
class Config:
    search_en: int = 0
    track_en: int = 0
    frame_len: int = 38400
    phase_scale: int = 2983
    threshold: int = 0x04000
    vote_tol: int = 16
    vote_min: int = 1
    shift: list = field(default_factory=lambda: [4, 4, 4, 4])
    tdd: list = field(default_factory=lambda: [0, 0, 0, 0])
    coefficient_ram: dict = field(default_factory=dict)
    table_writes: list = field(default_factory=list)

    def tracker(self):
        """A tracker after the post-reset clear and the setup's table writes."""
        tracker = Tracker(self.frame_len, self.vote_tol, self.vote_min)
        for macro, row, data in self.table_writes:
            tracker.write_table(macro, row, data)
        return tracker


def apply_setup(writes):
    config = Config()
    staging = [0] * 8
    table_sel = 0
    table_data = 0
    for addr, data in writes:
        if addr == CTRL:
            config.search_en = data & 1
            config.track_en = (data >> 1) & 1
        elif addr == FRAME_LEN:
            config.frame_len = data & 0xFFFF
        elif addr == PHASE_SCALE:
            config.phase_scale = data & 0xFFFF
        elif addr == THRESHOLD:
            config.threshold = data & 0xFFFFF
        elif addr == VOTE:
            config.vote_tol = data & 0xFF
            config.vote_min = (data >> 8) & 0x1F
        elif STREAM_CFG <= addr < STREAM_CFG + 16:
            stream = (addr - STREAM_CFG) // 4
            config.shift[stream] = data & 7
            config.tdd[stream] = (data >> 4) & 1
        elif COEF_DATA <= addr < COEF_DATA + 32:
            staging[(addr - COEF_DATA) // 4] = data
        elif addr == COEF_LOAD:
            config.coefficient_ram[data & 0x3F] = sum(word << (32 * w) for w, word in enumerate(staging))
        elif addr == TABLE_SEL:
            table_sel = data & 0xFFF
        elif addr == TABLE_DATA_LO:
            table_data = (table_data & ~0xFFFFFFFF) | data
        elif addr == TABLE_DATA_HI:
            table_data = (table_data & 0xFFFFFFFF) | (data << 32)
        elif addr == TABLE_CMD:
            if data & 1 and not config.track_en:
                config.table_writes.append(((table_sel >> 8) & 0xF, table_sel & 0xFF, table_data))
    return config
