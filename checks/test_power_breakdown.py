"""The power breakdown reads a good table and stops on a bad one."""

import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "power_breakdown.py")
HEADER = "instance\tcell\tclock_network\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
ROWS = ("g_lane[0].u_tile/clkbuf_leaf_1\tsg13g2_buf_8\t1\t1e-4\t2e-4\t1e-8\t3e-4\n"
        "g_lane[0].u_tile/r$_DFF_P_\tsg13g2_sdfrbpq_1\t0\t5e-6\t1e-6\t1e-9\t6e-6\n"
        "u_output.entry[1]$_DFFE_PP_\tsg13g2_sdfrbpq_1\t0\t4e-6\t1e-6\t1e-9\t5e-6\n"
        "u_ring.g_ring[0].u_sram.u_macro\tRM_IHPSG13_1P_256x64_c2_bm_bist\t0\t5e-3\t0\t1e-6\t5.001e-3\n"
        "clockgate$1\tsg13g2_slgcp_1\t1\t1e-6\t1e-6\t0\t2e-6\n")


def breakdown(tmp_path, text):
    table = tmp_path / "table.tsv"
    table.write_text(text)
    out = tmp_path / "breakdown.txt"
    return subprocess.run([sys.executable, SCRIPT, "--table", str(table), "--out", str(out)],
                          capture_output=True, text=True), out


def test_good_table(tmp_path):
    result, out = breakdown(tmp_path, HEADER + ROWS)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "tiles  clock buffers" in text and "top    SRAMs" in text and "top    clock gates" in text
    # cells of both levels without the SRAM: 0.3 + 0.006 + 0.005 + 0.002 mW
    assert "0.313" in text.splitlines()[-1]


@pytest.mark.parametrize("bad", [
    "u_x.y\tforeign_cell_1\t0\t1e-6\t1e-6\t0\t2e-6\n",
    "u_x.y\tsg13g2_buf_1\t0\t1e-6\t1e-6\n",
    "u_x.y\tsg13g2_buf_1\t0\tnan?\t1e-6\t0\t2e-6\n",
])
def test_bad_row_stops_it(tmp_path, bad):
    result, _ = breakdown(tmp_path, HEADER + ROWS + bad)
    assert result.returncode != 0
    assert "power breakdown:" in result.stderr


def test_missing_header_stops_it(tmp_path):
    result, _ = breakdown(tmp_path, ROWS)
    assert result.returncode != 0
