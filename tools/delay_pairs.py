#!/usr/bin/env python3
import argparse
import glob
import math
import os
import pickle
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from ddor_model import stats  # noqa: E402


def errors(folder, case, firsts):
    values = []
    for first in firsts:
        with open(os.path.join(folder, f"case{case}_{first:05d}.pkl"), "rb") as handle:
            values += [outcome[0] for outcome in pickle.load(handle)["outcome"]]
    return np.array(values)


def main():
    parser = argparse.ArgumentParser(description="RMS ratio of two saved delay-statistics runs on the trials both hold")
    parser.add_argument("first", help="chunk folder of the reference run")
    parser.add_argument("second", help="chunk folder of the other run")
    parser.add_argument("--cases", default="0,1")
    args = parser.parse_args()
    for case in (int(c) for c in args.cases.split(",")):
        chunks = sorted(glob.glob(os.path.join(args.second, f"case{case}_*.pkl")))
        firsts = [int(os.path.basename(c)[len(f"case{case}_"):-4]) for c in chunks]
        if not firsts:
            sys.exit(f"delay pairs: no chunk of case {case} in {args.second}")
        reference, other = errors(args.first, case, firsts), errors(args.second, case, firsts)
        bound = stats.cramer_rao(stats.effective_frequencies(stats.CASES[case].kind), stats.CASES[case].snr)
        draws = np.random.default_rng(case).integers(0, len(other), (4000, len(other)))
        ratios = np.sqrt((other[draws] ** 2).mean(axis=1) / (reference[draws] ** 2).mean(axis=1))
        print(f"{stats.CASES[case].name}: {len(other)} paired trials, "
              f"{math.sqrt((reference ** 2).mean()) / bound:.4f} and {math.sqrt((other ** 2).mean()) / bound:.4f} "
              f"of the bound, ratio {math.sqrt((other ** 2).mean() / (reference ** 2).mean()):.4f} "
              f"(95% {np.quantile(ratios, 0.025):.4f} to {np.quantile(ratios, 0.975):.4f})")


if __name__ == "__main__":
    main()
