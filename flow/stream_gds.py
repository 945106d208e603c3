# Usage: $PYTHON_EXE flow/stream_gds.py TECH.lyt DEF GDS OUT.gds LEF...
import sys

import klayout.db as db


def main():
    tech_file, def_path, cell_gds, out_path = sys.argv[1:5]
    lef_paths = sys.argv[5:]

    # READER
    # The kit's .lyt names its LEF relative to the DEF's folder, and a DEF streamed from elsewhere then
    # loses its vias with only a warning. The LEFs are given by full path instead.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lef_paths
    config.macro_layout_files = [cell_gds]
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # CHECKS
    # Every cell must come from the kit's GDS. One drawn from its LEF would carry no devices.
    kit = db.Layout()
    kit.read(cell_gds)
    kit_cells = {cell.name for cell in kit.each_cell()}
    missing = sorted(
        {layout.cell(index).name for index in top.called_cells()
         if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).name not in kit_cells})
    if missing:
        print(f"stream_gds: cells without layout: {' '.join(missing[:10])}", file=sys.stderr)
        sys.exit(1)
    via_cells = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA_"))
    if via_cells == 0:
        print("stream_gds: the layout has no vias", file=sys.stderr)
        sys.exit(1)

    # The stream carries no time stamps, so that the same layout always gives the same file: sign-off
    # of the sector reads the tile's report by the hash of this file, and a rebuild with new stamps
    # took that report away (R46).
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out_path, save)
    print(f"stream_gds: wrote {out_path}, top cell {top.name}, {len(list(top.called_cells()))} cells, {via_cells} via cells")


if __name__ == "__main__":
    main()
