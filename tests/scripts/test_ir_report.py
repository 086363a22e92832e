"""Current of each feed point from the solver's table of wire-piece currents.

tests/cases/ir/feed.current.csv is written by hand: two feed points on M9 at
(10, 10) and (30, 10). On the first square (half width 1 um) lie the M9
nodes at x 9.5 and 10.5; pieces leave it to x 8 and 12 on M9 and down to
M8, 20 + 30 + 50 = 100 mA. The second feeds 25 mA along M9. Pieces further
out (x 12 to 14, and on M8) are not counted.
"""

import os
import shutil
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ir_report  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "ir", "feed.current.csv")
FEEDS = [("M9", 10.0, 10.0, 0), ("M9", 30.0, 10.0, 1)]


def test_feed_currents_add_the_pieces_that_leave_each_square():
    per_bump = ir_report.feed_currents(CASE, FEEDS, 1.0)
    assert per_bump == pytest.approx({0: 0.100, 1: 0.025})


def test_fails_where_current_runs_inside_a_square(tmp_path):
    bad = tmp_path / "inside.csv"
    bad.write_text(open(CASE).read().replace("10.5000,10.0000,0.000e+00", "10.5000,10.0000,5.000e-03"))
    with pytest.raises(ir_report.ReportError, match="not the squares"):
        ir_report.feed_currents(str(bad), FEEDS, 1.0)


def test_fails_on_a_square_larger_than_the_solvers():
    # Half width 2.5 um takes in x 8 and 12 as well, and the 20 and 30 mA
    # between them and the square's inner nodes then run inside it
    with pytest.raises(ir_report.ReportError, match="not the squares"):
        ir_report.feed_currents(CASE, FEEDS, 2.5)


def test_fails_on_an_unread_table(tmp_path):
    bad = tmp_path / "header.csv"
    shutil.copy(CASE, bad)
    bad.write_text(open(CASE).read().replace("Current", "Amps", 1))
    with pytest.raises(ir_report.ReportError, match="first line"):
        ir_report.feed_currents(str(bad), FEEDS, 1.0)
    far = [("M9", 100.0, 100.0, 0)]
    with pytest.raises(ir_report.ReportError, match="no wire piece leaves"):
        ir_report.feed_currents(CASE, far, 1.0)
