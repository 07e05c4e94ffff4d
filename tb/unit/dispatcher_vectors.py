#!/usr/bin/env python3
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import brx_model  # noqa: E402
import dispatcher  # noqa: E402


def write_symbols(case, target):
    config, stream = brx_model.load_case(ROOT / "tests" / "cases" / case)
    bursts, aborts = dispatcher.frame_bursts(stream, config.lengths)

    # symbols y[k] of the complete bursts only, in input order
    lines = []
    complete = 0
    for burst in bursts:
        if burst.status != "complete":
            continue
        fmt = config.formats[burst.slot]
        record = config.record(burst.user)
        derotated, _ = dispatcher.derotate(burst.samples, fmt.modulation, record.doppler, record.rate)
        for y_i, y_q in dispatcher.interpolate(derotated, record.delay, fmt.length):
            lines.append(f"{y_q & 0xFFFF:04x}{y_i & 0xFFFF:04x}")
        complete += 1

    target.write_text("\n".join(lines) + "\n")
    print(f"{case}: {len(bursts)} bursts, {complete} complete, {aborts} aborts, {len(lines)} symbols")


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for case in sys.argv[2:]:
        write_symbols(case, folder / f"{case}.hex")


if __name__ == "__main__":
    main()
