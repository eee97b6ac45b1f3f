# Read answer timer model

import re
from dataclasses import dataclass
from pathlib import Path

CORE_GHZ = 1.125
WORD_NS = 1.0
SLOT_WORDS = 5
SLOT_CYCLES = SLOT_WORDS * WORD_NS * CORE_GHZ

# Figures of the interface specification and the elastic buffer sizing
ANSWER_SLOTS_AFTER_COMMAND = 2
TRAINING_LIMIT_SLOTS = 64
POP_LOOP_WORDS = 5.3
READ_PIPELINE_CYCLES = 6

ANSWER_TIMEOUT = 400


def answer_time_terms():
    """Longest answer time of a trained link, term by term in core cycles, from the read's COMMAND slot."""
    return {
        "answer slot count after the command": ANSWER_SLOTS_AFTER_COMMAND * SLOT_CYCLES,
        "round trip within the training limit": TRAINING_LIMIT_SLOTS * SLOT_CYCLES,
        "answer slot": SLOT_CYCLES,
        "elastic buffer of the latest lane": POP_LOOP_WORDS * WORD_NS * CORE_GHZ,
        "read pipeline to the answer taken": READ_PIPELINE_CYCLES,
    }


def longest_answer_cycles():
    return sum(answer_time_terms().values())


def rtl_answer_timeout(path=None):
    """ANSWER_TIMEOUT as the read return sets it."""
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "top" / "read_return.sv"
    match = re.search(r"localparam\s+int\s+ANSWER_TIMEOUT\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"no ANSWER_TIMEOUT in {path}")
    return int(match.group(1))


@dataclass
class AnswerTimer:
    """Cycle model of the read return's answer timer for the oldest outstanding read."""
    limit: int = ANSWER_TIMEOUT
    wait: int = 0

    def step(self, link_up, waiting, sent, answer_taken):
        """Advance one core cycle. Returns True when the oldest read is given up."""
        lost = link_up and waiting and not answer_taken and self.wait == self.limit - 1
        if not link_up or not waiting or not sent or answer_taken or lost:
            self.wait = 0
        else:
            self.wait += 1
        return lost
