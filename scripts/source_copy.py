"""Copies of the RTL sources with one change, for the mutant proofs and the BUSY term mutants.

The survivor proofs (scripts/mutant_proof.py and tools/mutant_equivalence.py)
change a copy by a patch, and the BUSY term mutants (scripts/busy_mutants.py)
by edits of single lines. All three take their copies from here, so that a fix
to the copying reaches each of them.
"""
import os
import shutil
import subprocess


class SourceCopyError(Exception):
    pass


def copy_sources(sources, folder, patch=None, edits=(), base="."):
    """Copy each source, a path relative to `base`, to the same path under `folder`.

    The copy is then changed by `patch` (applied with -p1 inside `folder`) or
    by `edits`, (path, old, new) triples applied in turn, each of whose old
    text must occur exactly once in that copied source. Returns the copies'
    paths in the order given. Raises SourceCopyError when a source is
    missing, the patch does not apply or an edit's text is not found exactly
    once.
    """
    if patch and edits:
        raise ValueError("copy_sources takes a patch or edits, not both")
    copies = []
    for source in sources:
        target = os.path.join(folder, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        try:
            shutil.copy(os.path.join(base, source), target)
        except OSError as error:
            raise SourceCopyError(f"cannot copy {source}: {error}") from None
        copies.append(target)
    if patch:
        result = subprocess.run(["patch", "-p1", "-s", "-d", folder, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            detail = (result.stdout + result.stderr).strip().splitlines()
            raise SourceCopyError(f"{patch} does not apply" + (f": {detail[0]}" if detail else ""))
    for path, old, new in edits:
        target = os.path.join(folder, path)
        if target not in copies:
            raise SourceCopyError(f"{path} is not among the copied sources")
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise SourceCopyError(f"the text to change is not in {path} exactly once")
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
    return copies
