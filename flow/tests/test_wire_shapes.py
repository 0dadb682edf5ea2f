"""flow/wire_shapes.py: patch reading and the short check, on small inputs."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "wire_shapes.py"

DEF = """VERSION 5.8 ;
NETS 2 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 300 * )
      NEW M3 ( 300 100 ) RECT ( -9 -23 9 0 )
      NEW M4 TAPER ( 500 100 ) RECT ( -49 -12 0 12 ) ;
    - b ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 100 400 ) ( 300 * ) ;
END NETS
"""

# Net a: a segment on M2 and a via; net b: a segment on M2 that a
# rerouted net c may or may not touch.
SHAPES = [
    "a\tS\tM2\t91\t91\t309\t109",
    "a\tV\tVIA23\t300\t100",
    "b\tS\tM2\t91\t391\t309\t409",
    "D\tVIA23\tM2\t-9\t-9\t9\t9",
    "D\tVIA23\tV2\t-9\t-9\t9\t9",
    "D\tVIA23\tM3\t-9\t-14\t9\t14",
]


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True)


def write(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    return path


def test_patches(tmp_path):
    (tmp_path / "in.def").write_text(DEF)
    result = run("patches", tmp_path / "in.def", tmp_path / "out.tsv")
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "out.tsv").read_text().splitlines() == [
        "a\tM3\t291\t77\t309\t100",
        "a\tM4\t451\t88\t500\t112",
    ]


def test_patch_line_not_understood(tmp_path):
    (tmp_path / "in.def").write_text(DEF.replace("TAPER", "SHIELD x"))
    result = run("patches", tmp_path / "in.def", tmp_path / "out.tsv")
    assert result.returncode == 2
    assert "unparsed patch line" in result.stderr


def check(tmp_path, extra, patches=()):
    shapes = write(tmp_path / "s.tsv", SHAPES + extra)
    patch_file = write(tmp_path / "p.tsv", list(patches))
    nets = write(tmp_path / "n.txt", ["c"])
    report = tmp_path / "r.tsv"
    return run("shorts", shapes, patch_file, nets, report), report


def test_no_short(tmp_path):
    # c runs on M2 between a and b, 32 units clear of each.
    result, report = check(tmp_path, ["c\tS\tM2\t91\t241\t309\t259"])
    assert result.returncode == 0, result.stderr
    assert report.read_text() == ""


def test_short_on_segment(tmp_path):
    # c touches b's segment edge on M2.
    result, report = check(tmp_path, ["c\tS\tM2\t200\t409\t218\t600"])
    assert result.returncode == 1
    assert [line.split("\t")[0] for line in report.read_text().splitlines()] == ["b"]


def test_short_on_via_box(tmp_path):
    # c runs on M3 through a's via, whose M3 box is 28 units tall.
    result, report = check(tmp_path, ["c\tS\tM3\t291\t110\t309\t300"])
    assert result.returncode == 1
    assert "VIA23" not in report.read_text()
    assert report.read_text().startswith("a\tM3\t291\t86\t309\t114")


def test_short_on_patch(tmp_path):
    result, _ = check(tmp_path, ["c\tS\tM4\t400\t100\t460\t124"], ["a\tM4\t451\t88\t500\t112"])
    assert result.returncode == 1


def test_other_layer_is_no_short(tmp_path):
    result, _ = check(tmp_path, ["c\tS\tM5\t91\t391\t309\t409"])
    assert result.returncode == 0, result.stderr


def test_routed_net_without_shapes(tmp_path):
    result, _ = check(tmp_path, [])
    assert result.returncode == 2
    assert "have no shape" in result.stderr
