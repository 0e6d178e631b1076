import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from source_copy import SourceCopyError, copy_sources  # noqa: E402

PATCH = """--- a/rtl/unit.sv
+++ b/rtl/unit.sv
@@ -1,3 +1,3 @@
 module unit (input a, output y);
-  assign y = a;
+  assign y = ~a;
 endmodule
"""


@pytest.fixture
def tree(tmp_path):
    (tmp_path / "src" / "rtl").mkdir(parents=True)
    (tmp_path / "src" / "rtl" / "unit.sv").write_text("module unit (input a, output y);\n  assign y = a;\nendmodule\n")
    (tmp_path / "src" / "rtl" / "pkg.sv").write_text("package pkg;\nendpackage\n")
    return tmp_path


def test_copies_keep_their_paths_and_order(tree):
    copies = copy_sources(["rtl/unit.sv", "rtl/pkg.sv"], str(tree / "copy"), base=str(tree / "src"))
    assert copies == [str(tree / "copy" / "rtl" / "unit.sv"), str(tree / "copy" / "rtl" / "pkg.sv")]
    assert (tree / "copy" / "rtl" / "unit.sv").read_text() == (tree / "src" / "rtl" / "unit.sv").read_text()


def test_patch_changes_the_copy_only(tree):
    (tree / "change.patch").write_text(PATCH)
    copy_sources(["rtl/unit.sv"], str(tree / "copy"), patch=str(tree / "change.patch"), base=str(tree / "src"))
    assert "assign y = ~a;" in (tree / "copy" / "rtl" / "unit.sv").read_text()
    assert "assign y = a;" in (tree / "src" / "rtl" / "unit.sv").read_text()


def test_patch_that_does_not_apply_fails(tree):
    (tree / "change.patch").write_text(PATCH.replace("-  assign y = a;", "-  assign y = a & a;"))
    with pytest.raises(SourceCopyError, match="does not apply"):
        copy_sources(["rtl/unit.sv"], str(tree / "copy"), patch=str(tree / "change.patch"), base=str(tree / "src"))


def test_edit_changes_one_line(tree):
    copy_sources(["rtl/unit.sv"], str(tree / "copy"), edits=[("rtl/unit.sv", "assign y = a;", "assign y = 1'b1;")],
                 base=str(tree / "src"))
    assert "assign y = 1'b1;" in (tree / "copy" / "rtl" / "unit.sv").read_text()


def test_edit_whose_text_is_missing_fails(tree):
    with pytest.raises(SourceCopyError, match="exactly once"):
        copy_sources(["rtl/unit.sv"], str(tree / "copy"), edits=[("rtl/unit.sv", "assign y = b;", "x")],
                     base=str(tree / "src"))


def test_edit_whose_text_occurs_twice_fails(tree):
    (tree / "src" / "rtl" / "unit.sv").write_text("assign y = a;\nassign y = a;\n")
    with pytest.raises(SourceCopyError, match="exactly once"):
        copy_sources(["rtl/unit.sv"], str(tree / "copy"), edits=[("rtl/unit.sv", "assign y = a;", "x")],
                     base=str(tree / "src"))


def test_edit_of_a_file_not_copied_fails(tree):
    with pytest.raises(SourceCopyError, match="not among the copied sources"):
        copy_sources(["rtl/pkg.sv"], str(tree / "copy"), edits=[("rtl/unit.sv", "assign y = a;", "x")],
                     base=str(tree / "src"))


def test_missing_source_fails(tree):
    with pytest.raises(SourceCopyError, match="cannot copy rtl/none.sv"):
        copy_sources(["rtl/none.sv"], str(tree / "copy"), base=str(tree / "src"))


def test_edits_apply_in_turn(tree):
    copy_sources(["rtl/unit.sv"], str(tree / "copy"), base=str(tree / "src"),
                 edits=[("rtl/unit.sv", "assign y = a;", "assign y = b;"), ("rtl/unit.sv", "assign y = b;", "assign y = c;")])
    assert "assign y = c;" in (tree / "copy" / "rtl" / "unit.sv").read_text()
