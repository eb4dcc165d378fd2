# Bench port traces judged by the transaction model

import json
import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import l2p_model as m  # noqa: E402

CASES = ROOT / "tests" / "cases"
DESIGN = ROOT / "designs" / "l2p_engine.json"
TRACES = Path(os.environ.get("L2P_TRACES", ROOT / "build" / "verify" / "traces"))
TRACES_REQUIRED = "L2P_TRACES" in os.environ

# Miss-table entries of the built engine, as its GEOMETRY register reads
ENGINE_MISS_ENTRIES = 16


def bench_content(lba):
    # Entries never written back read as the bench's back-end model makes them
    value = lba * 0x9E3779B1 & m.MASK32
    value ^= value >> 15 ^ 0x12345678
    return value & 0x7FFFFFFF


def bench_runs():
    plusargs = json.loads(DESIGN.read_text())["bench"]["plusargs"]
    return [entry.lstrip("+").replace(" +", ",") for entry in plusargs]


def check(path):
    checker = m.Checker(ENGINE_MISS_ENTRIES, content=bench_content)
    with open(path) as trace:
        count = m.check_log(trace, checker)
    return count, checker


@pytest.mark.parametrize("run", bench_runs())
def test_bench_trace(run):
    if not TRACES.is_dir() and not TRACES_REQUIRED:
        pytest.skip(f"no bench traces in {TRACES}; make bench-traces writes them")
    path = TRACES / f"{run}.log"
    assert path.is_file(), f"no trace of bench run {run} in {TRACES}"
    text = path.read_text()
    assert "\nBENCH PASS" in text, f"bench run {run} did not pass"
    assert any(line.startswith("TXN") and line.split()[2] == "end" for line in text.splitlines()), \
        f"trace of {run} has no end line"

    print(f"checking {path}")
    count, checker = check(path)
    print(f"{run}: {count} transfers, {len(checker.violations)} violations")
    for text in checker.violations[:20]:
        print(f"  {text}")
    assert count > 0 and checker.ok


@pytest.mark.parametrize("name, texts", [
    ("trace_reset_valid_held", ["rel_rsp_valid high at cycle 541, in reset"]),
    ("trace_reset_response_late", ["rel response taken while the engine is in reset",
                                   "rel_rsp_valid high at cycle 541, in reset"]),
    ("trace_release_edge_accept", ["host request taken at the edge that ends reset",
                                   "host_req_ready high at cycle 552, in reset"]),
    ("trace_ready_late", ["rel_req_ready not high by cycle 555"]),
    ("trace_fetch_stale", ["fetch of segment 0x000a3a3f, which no request accepted since reset names"]),
    ("trace_writeback_twice", ["cycle 2400: write-back of segment 0x20089a29, already written back at cycle 2150, "
                               "and no UPDATE or RELOCATE can have committed since"]),
    ("trace_writeback_failed_relocate", ["cycle 2400: write-back of segment 0x0008c263, which no UPDATE or "
                                         "RELOCATE made dirty since its fetch or the last FLUSH"]),
    ("trace_flush_rewrite", ["write-back of segment 0x20089a29, which no UPDATE or RELOCATE made dirty since its "
                             "fetch or the last FLUSH"]),
    ("trace_fill_ready_dropped_late", ["be_fill_ready low at cycle 40378, three cycles after the dropped fill"]),
    ("trace_fill_ready_early", ["be_fill_ready high at cycle 40376, within two cycles of the fill"]),
    ("trace_stray_fill_clear", ["cycle 6745: CONFIG tag 0x62 register 0x05 answered STRAY_FILL clear"]),
    ("trace_stray_fill_after_reset", ["cycle 6931: CONFIG tag 0x71 register 0x05 answered STRAY_FILL set"]),
])
def test_trace_check_fails_on_bad_case(name, texts):
    count, checker = check(CASES / f"{name}.log")
    print(f"{name}: {count} transfers, violations: {checker.violations}")
    assert count > 0
    for text in texts:
        assert any(text in violation for violation in checker.violations), text


def main(paths):
    failed = 0
    for path in paths:
        count, checker = check(path)
        verdict = "CHECK FAIL" if checker.violations or count == 0 else "CHECK PASS"
        print(f"{verdict}: {path}, {count} transfers, {len(checker.violations)} violations")
        failed += verdict == "CHECK FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
