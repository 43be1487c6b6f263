import hashlib
import os


class MeasureError(Exception):
    pass


# interfaces by port name, with the pin counts of the specification's pin plan
INTERFACES = {
    "te_top": [
        ("``noc_in_``", r"noc_in_", 271),
        ("``res_out_``", r"res_out_", 131),
        ("``axil_``", r"axil_", 98),
        ("``core_clk``", r"core_clk$", 1),
        ("``cfg_clk``", r"cfg_clk$", 1),
        ("``core_rst_n``", r"core_rst_n$", 1),
        ("``cfg_rst_n``", r"cfg_rst_n$", 1),
        ("``scan_``", r"scan_", 41),
    ],
    "te_tile": [
        ("``spine_``", r"spine_", 514),
        ("``cw_``", r"cw_", 236),
        ("``res_``", r"res_", 39),
        ("``core_clk``", r"core_clk$", 1),
        ("``core_rst_n``", r"core_rst_n$", 1),
        ("``scan_``", r"scan_", 5),
    ],
}


def digest(path):
    if not os.path.isfile(path):
        raise MeasureError(f"no database {path}")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def source_line(run, path, sha):
    return f"run ``{run}``, ``{path}`` (sha256 {sha[:12]})"


def libraries(rows):
    """The tile's timing views that a top session read, with their digests."""
    return [f"``{row[1]}`` (sha256 {digest(row[1])[:12]})" for row in rows if row[0] == "library"]


def not_older(path, database):
    """A file written from a database must be at least as new as it."""
    if not os.path.isfile(path):
        raise MeasureError(f"no file {path}")
    if os.path.getmtime(path) < os.path.getmtime(database):
        raise MeasureError(f"{path} is older than {database}")


def read_data(path, database, sha):
    """Lines of a data file written by a measuring session, held to its database."""
    if not os.path.isfile(path):
        raise MeasureError(f"no data file {path}")
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                rows.append(fields)
    head = [row for row in rows if row[0] == "database"]
    if len(head) != 1:
        raise MeasureError(f"{path}: no database line")
    _, name, measured = head[0]
    if os.path.abspath(name) != os.path.abspath(database):
        raise MeasureError(f"{path} was measured on {name}, not {database}")
    if measured != sha:
        raise MeasureError(f"{path} was measured on another {database} (sha256 {measured[:12]})")
    if not any(row[0] == "end" for row in rows):
        raise MeasureError(f"{path} has no end line: the session did not finish")
    return rows


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def write(path, generator, sources, body, visible=True):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f".. written by {generator} (make integration-figures) from {'; '.join(sources)}\n\n")
        if visible:
            handle.write(f"From {'; '.join(sources)}:\n\n")
        handle.write(body)


def micron(value):
    return f"{value:.3f}"
