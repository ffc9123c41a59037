#!/usr/bin/env python3
# Lock at a wrong timing or index position in the drift runs of model/lock_runs.py (seeds 1 and 2 at +-40 ppm)
import os
import sys

sys.path.insert(0, os.environ.get("MODEL_DIR", os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")))
from cpm_source import CpmSource
from cpm_model import rhu
from make_cases import Case, Stimulus, lane_carrier, TIMING_ALIGNED
from multiprocessing import Pool

def one(job):
    seed, drift, samples = job
    st = Stimulus(); st.segment("drift")
    src = CpmSource(seed, level=1760, carrier=lane_carrier(seed % 3), phase=0.3 * seed, timing=TIMING_ALIGNED, drift=drift)
    st.samples(src.samples(samples))
    case = Case("d", "", st.last_edge() + 60, st)
    import cpm_model
    orig = cpm_model.CpmSync.__init__
    rec = {}
    def init(self, *a, **k):
        orig(self, *a, **k)
        push = self.farrow.push
        farrow = self.farrow
        def p(*args):
            o = push(*args)
            if o is not None:
                rec[o.count] = (o.sample, rhu(farrow.mu, 6), o.g, o.excluded)
            return o
        farrow.push = p
    cpm_model.CpmSync.__init__ = init
    import make_cases; make_cases.CpmSync.__init__ = init
    res = case.simulate()
    over = 0; locked = 0; locked_bad = 0; worst = 0.0; n = 0
    for k, cy in enumerate(res.cycle_ends):
        ok = True; w = 0
        for count in range(cy.count - cy.length + 1, cy.count + 1):
            s, iv, g, ex = rec[count]
            if ex or g not in (0, 4): continue
            t = src.timing + (s - 2 + iv / 1024) * src.rate
            sym = round(t); e = (t - sym) / src.rate
            w = max(w, abs(e))
            if abs(e) > 0.125 or ((g >= 4) ^ cy.decision) != int(src.index(sym) == 5): ok = False
        if k >= 600:
            n += 1; over += not ok; worst = max(worst, w)
        locked += cy.lock; locked_bad += cy.lock and not ok
    return seed, drift, worst, over, n, locked, locked_bad

if __name__ == "__main__":
    samples = int(sys.argv[1]) if len(sys.argv) > 1 else 41000
    with Pool(3) as p:
        out = p.map(one, [(s, d, samples) for s in (1, 2) for d in (40e-6, -40e-6)])
    for r in out:
        print("seed %d drift %+.0e: worst strobe %.3f, cycle ends from 600 wrong (timing or index) %d of %d; lock at %d cycle ends, %d of them wrong" % r)
    print("total wrong locked cycle ends:", sum(r[6] for r in out))
