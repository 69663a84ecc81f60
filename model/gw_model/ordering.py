"""Ordering counts of one egress port: NP and C never pass an older Posted TLP."""

from collections import deque

from . import tlp as tlplib

COUNTED = (tlplib.NON_POSTED, tlplib.COMPLETION)


class OrderCounts:
    """Release counters and the counts behind every queued Posted TLP.

    The Posted queue holds, for every committed and not yet granted Posted TLP, the number of NP
    and C TLPs committed after it and before the next Posted TLP. A count that does not fit its
    field raises OverflowError, so a model run shows the width the descriptor needs.
    """

    def __init__(self, width=8):
        self.limit = (1 << width) - 1
        self.release = {cls: 0 for cls in COUNTED}
        self.posted = deque()

    def commit(self, flow_class):
        if flow_class == tlplib.POSTED:
            self.posted.append({cls: 0 for cls in COUNTED})
            return
        counts = self.posted[-1] if self.posted else self.release
        counts[flow_class] += 1
        if counts[flow_class] > self.limit:
            raise OverflowError("ordering count of class %s passed %d"
                                % (tlplib.CLASS_NAMES[flow_class], self.limit))

    def eligible(self, flow_class):
        if flow_class == tlplib.POSTED:
            return bool(self.posted)
        return self.release[flow_class] > 0

    def grant(self, flow_class):
        if not self.eligible(flow_class):
            raise RuntimeError("grant of a held %s head" % tlplib.CLASS_NAMES[flow_class])
        if flow_class == tlplib.POSTED:
            counts = self.posted.popleft()
            for cls in COUNTED:
                self.release[cls] += counts[cls]
                if self.release[cls] > self.limit:
                    raise OverflowError("release counter of class %s passed %d"
                                        % (tlplib.CLASS_NAMES[cls], self.limit))
        else:
            self.release[flow_class] -= 1
