"""SRAM macros of a layout or netlist."""

import re
from dataclasses import dataclass, field
from pathlib import Path

CELL_LEFS = "asap7sc7p5t_28_*_1x_220121a.lef"
NETLIST_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1",
                 "reg", "tri", "wand", "wor"}
SIDEWAYS = {"E", "W", "FE", "FW"}


class MacroError(Exception):
    pass


@dataclass
class Macro:
    name: str
    lef: Path
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def inputs(self):
        """Signal input pins other than the clock pin clk."""
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND", "CLOCK") and pin != "clk"]


@dataclass
class Component:
    name: str
    master: str
    x: int = None
    y: int = None
    orient: str = ""


@dataclass
class Layout:
    path: Path
    units: int
    die: tuple
    components: list


def read_def(path):
    """Units, die and components of a DEF, read up to the end of its COMPONENTS section."""
    path = Path(path)
    if not path.is_file():
        raise MacroError(f"no DEF at {path}")
    units = die = None
    declared = None
    statements = []
    pending = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                break
            pending += line
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                if statement.strip():
                    statements.append(statement.replace("(", " ( ").replace(")", " ) ").split())
        else:
            raise MacroError(f"{path} has no complete COMPONENTS section")
    if units is None or die is None:
        raise MacroError(f"{path} gives no units or die area ahead of its components")
    if pending.strip():
        raise MacroError(f"{path} has an unfinished component: {pending.strip()[:60]}")

    # Read each component's name, master and placement
    components = []
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise MacroError(f"{path}: component does not parse: {' '.join(words)[:80]}")
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    component.x, component.y = int(words[index + 2]), int(words[index + 3])
                    component.orient = words[index + 5]
                except (IndexError, ValueError):
                    raise MacroError(f"{path}: placement of {words[1]} does not parse") from None
        components.append(component)
    if len(components) != declared:
        raise MacroError(f"{path} declares {declared} components and lists {len(components)}")
    die = tuple(value / units for value in die)
    return Layout(path, units, die, components)


def netlist_cells(path):
    """{instance: cell} of a flat structural Verilog netlist."""
    path = Path(path)
    if not path.is_file():
        raise MacroError(f"no netlist at {path}")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if not re.search(r"^\s*module\s", text, re.M):
        raise MacroError(f"{path} holds no Verilog module")
    cells = {}
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(rf"^\s*{name}\s+{name}\s*\(", text, re.M):
        cell, instance = match.group(1), match.group(2).lstrip("\\")
        if cell in NETLIST_WORDS:
            continue
        if instance in cells:
            raise MacroError(f"{path}: instance {instance} given twice")
        cells[instance] = cell
    return cells


def cell_names(lef_dir):
    """Names of the cells in the kit's standard-cell LEF files."""
    files = sorted(Path(lef_dir).glob(CELL_LEFS))
    if not files:
        raise MacroError(f"no standard-cell LEF in {lef_dir}")
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(errors="replace"), re.M))
    return names


def read_macro_lef(path, name):
    """Class, size and pins of one macro from its own LEF file."""
    macro = Macro(name, path)
    inside = False
    pin = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", name]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", name]:
            break
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            macro.pins[pin] = ["", "SIGNAL"]
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
            macro.pins[pin][0 if words[0] == "DIRECTION" else 1] = words[1]
        elif pin is None and words[0] == "CLASS" and len(words) > 1:
            macro.kind = words[1]
        elif pin is None and words[0] == "SIZE" and len(words) > 3 and words[2] == "BY":
            macro.width, macro.height = float(words[1]), float(words[3])
    if not inside:
        raise MacroError(f"{path} defines no MACRO {name}")
    if not macro.width or not macro.height:
        raise MacroError(f"{path} gives {name} no SIZE")
    macro.pins = {pin: tuple(values) for pin, values in macro.pins.items()}
    return macro


def find_macros(masters, lef_dir, source):
    """{master: Macro} of the masters outside the standard cells, each from its own LEF file.

    Every such master must have LEF_DIR/MASTER.lef of class BLOCK. An empty
    result is left to the caller.
    """
    lef_dir = Path(lef_dir)
    known = cell_names(lef_dir)
    macros = {}
    for master in sorted(set(masters) - known):
        path = lef_dir / f"{master}.lef"
        if not path.is_file():
            raise MacroError(f"{source} uses {master}, which is no standard cell and has no {path}")
        macro = read_macro_lef(path, master)
        if macro.kind != "BLOCK":
            raise MacroError(f"{path} gives {master} CLASS {macro.kind or 'none'}, not BLOCK")
        macros[master] = macro
    return macros


def liberty_files(macros, liberty_dir):
    """The Liberty file of each macro master, in the order given."""
    files = []
    for master in macros:
        path = Path(liberty_dir) / f"{master}.lib"
        if not path.is_file():
            raise MacroError(f"no Liberty for the macro {master}: {path}")
        files.append(path)
    return files


def layout_macros(def_path, platform):
    """The layout, its macro masters and its macro components, these in DEF order."""
    layout = read_def(def_path)
    macros = find_macros({component.master for component in layout.components}, Path(platform) / "lef",
                         layout.path)
    if not macros:
        raise MacroError(f"{layout.path} places no SRAM macro")
    placed = [component for component in layout.components if component.master in macros]
    return layout, macros, placed


def size(component, macro):
    """Width and height of a placed macro in um, as its orientation turns it."""
    if component.x is None:
        raise MacroError(f"{component.name} is not placed")
    if component.orient in SIDEWAYS:
        return macro.height, macro.width
    return macro.width, macro.height


def box(component, macro, units):
    """Lower-left and upper-right corners of a placed macro in um."""
    width, height = size(component, macro)
    x, y = component.x / units, component.y / units
    return x, y, x + width, y + height


def bank(name):
    """The bank of a macro instance: u_store_bank0 for u_store_bank0.u_macro and u_store_bank0.u_macro2."""
    return re.sub(r"\.u_macro\d*$", "", name)
