"""Beat classification and grid writes of the ingest unit."""

from . import descriptor

WRITTEN = "written"
DROP_UNARMED = "unarmed"
DROP_USER = "user"
DROP_REGION = "region"

# Cycles from the accepting clock edge to the edge that writes the bank
WRITE_LATENCY = 5


def split_tuser(tuser):
    """(user, symbol, subcarrier) of a 23-bit re_tuser."""
    return tuser & 0x7F, (tuser >> 7) & 0xF, (tuser >> 11) & 0xFFF


def join_tuser(user, symbol, subcarrier):
    return user | (symbol << 7) | (subcarrier << 11)


class Ingest:
    """Slot state as ingest sees it and the grid it fills."""

    def __init__(self, words0):
        # committed word 0 of every user, as the descriptor SRAM holds it
        self.words0 = list(words0)
        self.ingesting = False
        self.user_count = 0
        self.grid = {}

    def arm(self, user_count):
        self.ingesting = True
        self.user_count = user_count

    def close(self):
        self.ingesting = False

    def beat(self, user, symbol, subcarrier, last=0, data=0):
        """Outcome and pair of one accepted beat."""
        if not self.ingesting:
            return DROP_UNARMED, None
        if last:
            self.ingesting = False
        if user >= self.user_count:
            return DROP_USER, None
        user_descriptor = descriptor.decode(self.words0[user])
        if not user_descriptor.accepted:
            return DROP_USER, None
        pair = descriptor.pair_address(user_descriptor, symbol, subcarrier)
        if pair is None:
            return DROP_REGION, None
        self.grid[pair] = data
        return WRITTEN, pair
