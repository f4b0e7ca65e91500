import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# clock periods of each speed grade in ps, and its nominal core clock in MHz
GRADES = {
    "1125": {"core_mhz": 1125.0, "periods": {"core_clk": 888.8, "axi_clk": 1777.6, "link_clk": 1000.0,
                                             "scan_clk": 2500.0}},
    "1250": {"core_mhz": 1250.0, "periods": {"core_clk": 800.0, "axi_clk": 1600.0, "link_clk": 1000.0,
                                             "scan_clk": 2500.0}},
    # the compact derivative runs at the 1.125 GHz grade's clocks in its own outline
    "compact": {"core_mhz": 1125.0, "periods": {"core_clk": 888.8, "axi_clk": 1777.6, "link_clk": 1000.0,
                                                "scan_clk": 2500.0}},
}
DEFAULT_GRADE = "1125"

# design and speed grade of each level, whose layouts are in build/LEVEL
LEVELS = {
    "hzf_part": ("hzf_part", "1125"),
    "hzf_top": ("hzf_top", "1125"),
    "hzf_part_1250": ("hzf_part", "1250"),
    "hzf_top_1250": ("hzf_top", "1250"),
    "hzf_top_1250_eco": ("hzf_top", "1250"),
    "hzf_part_compact": ("hzf_part", "compact"),
    "hzf_top_compact": ("hzf_top", "compact"),
}


def suffix(grade):
    return "" if grade == DEFAULT_GRADE else f"_{grade}"


def level_name(design, grade):
    return design + suffix(grade)


def design(level):
    return LEVELS[level][0]


def grade(level):
    return LEVELS[level][1]


def build(level):
    return f"build/{level}"


# the top's partition of the same grade, whose abstract, netlist and chains the top's checks read
def partition_build(level):
    return build(level_name("hzf_part", grade(level)))


# a mode's constraints are the level's own file where the grade has one, else the design's, which both grades share;
# a level changed from a grade's (release 2.2's top) takes that grade's files
def constraints(level, mode):
    for name in (level, level_name(design(level), grade(level))):
        own = f"constraints/{name}_{mode}.sdc"
        if os.path.isfile(os.path.join(ROOT, own)):
            return own
    return f"constraints/{design(level)}_{mode}.sdc"


# every crossing and raw reset is bounded to one core period
def bound_ps(grade):
    return GRADES[grade]["periods"]["core_clk"]


def period_of(clock, grade):
    return GRADES[grade]["periods"].get(re.sub(r"^link\d+_clk$", "link_clk", clock))


# the clocks that a session printed as "clock period NAME PERIOD", held to the grade's periods
def clock_mismatches(text, grade):
    clocks = re.findall(r"^clock period (\S+) (\S+)$", text, re.M)
    if not clocks:
        return ["the session printed no clock"]
    mismatches = []
    for name, period in clocks:
        expected = period_of(name, grade)
        try:
            period = float(period)
        except ValueError:
            mismatches.append(f"{name} has no period")
            continue
        if expected is None:
            mismatches.append(f"{name} is no clock of the {grade} MHz grade")
        elif abs(period - expected) > 0.05:
            mismatches.append(f"{name} period {period:g} ps, the {grade} MHz grade's is {expected:g} ps")
    return mismatches


# layout arguments as LEVEL=PATH, PATH, or a level alone for its routed DEF, each with its label
def def_entries(entries):
    found = []
    for entry in entries:
        label, _, path = entry.rpartition("=")
        if not label and entry in LEVELS and not os.path.exists(entry):
            label, path = entry, os.path.join(ROOT, build(entry), "6_final.def")
        found.append((label or os.path.basename(os.path.dirname(path)), path))
    return found


# the routed partition LEFs that the top levels among the labels read
def partition_lefs(labels):
    return sorted({os.path.join(ROOT, partition_build(label), "6_final.lef") for label in labels
                   if label in LEVELS and design(label) == "hzf_top"})
