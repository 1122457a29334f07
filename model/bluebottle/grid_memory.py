"""Cycle model of the grid banks: the ingest write and the two arbitrated read ports."""

READ_LATENCY = 2


def bank(pair):
    return pair & 3


class GridMemory:

    def __init__(self):
        self.words = {}
        # (data valid, data) of each port for the next cycles
        self.combiner_pipe = [(False, None)] * READ_LATENCY
        self.estimator_pipe = [(False, None)] * READ_LATENCY

    def ready(self, write, combiner, estimator):
        """Ready of the combiner and estimator ports; each argument is a pair or None."""
        combiner_ready = write is None or combiner is None or bank(write) != bank(combiner)
        estimator_ready = estimator is None or (
            (write is None or bank(write) != bank(estimator))
            and (combiner is None or bank(combiner) != bank(estimator)))
        return combiner_ready, estimator_ready

    def cycle(self, write, write_data, combiner, estimator):
        """One clock edge; returns ready of both ports and the read data presented after the edge."""
        combiner_ready, estimator_ready = self.ready(write, combiner, estimator)
        combiner_read = None
        estimator_read = None
        if combiner is not None and combiner_ready:
            combiner_read = self.words.get(combiner, 0)
        if estimator is not None and estimator_ready:
            estimator_read = self.words.get(estimator, 0)
        if write is not None:
            self.words[write] = write_data

        self.combiner_pipe.append((combiner_read is not None, combiner_read))
        self.estimator_pipe.append((estimator_read is not None, estimator_read))
        combiner_out = self.combiner_pipe.pop(0)
        estimator_out = self.estimator_pipe.pop(0)
        return combiner_ready, estimator_ready, combiner_out, estimator_out
