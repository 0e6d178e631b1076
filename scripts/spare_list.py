import re

HEADER = "\t".join(["instance", "master", "type", "x_um", "y_um", "orient"])
ORIENTATIONS = {"R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}
FIELD = re.compile(r"^\S+$")
MICRONS = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")


class SpareListError(Exception):
    pass


def read(path):
    """Masters of the spare instances that the ECO's spare list names, by instance."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise SpareListError(f"cannot read spare list {path}: {error}")
    if text.endswith("\n"):
        text = text[:-1]

    spares = {}
    header = False
    for number, line in enumerate(text.split("\n") if text else [], 1):
        if line.startswith("#"):
            continue
        if not header:
            if line != HEADER:
                raise SpareListError(f"spare list {path} line {number} is not the header "
                                     f"\"{HEADER.replace(chr(9), ' ')}\": {line}")
            header = True
            continue
        if not line:
            raise SpareListError(f"spare list {path} line {number} is empty")
        fields = line.split("\t")
        if len(fields) != 6:
            raise SpareListError(f"spare list {path} line {number} has {len(fields)} fields, expected 6: {line}")
        if not all(FIELD.match(field) for field in fields):
            raise SpareListError(f"spare list {path} line {number} has an empty field or a space: {line}")
        instance, master, _, x, y, orient = fields
        if not (MICRONS.match(x) and MICRONS.match(y)):
            raise SpareListError(f"spare list {path} line {number} has no location in um: {line}")
        if orient not in ORIENTATIONS:
            raise SpareListError(f"spare list {path} line {number} has an unknown orientation {orient}")
        if instance in spares:
            raise SpareListError(f"spare list {path} line {number} repeats instance {instance}")
        spares[instance] = master
    if not header:
        raise SpareListError(f"spare list {path} has no header line")
    if not spares:
        raise SpareListError(f"spare list {path} lists no instance")
    return spares
