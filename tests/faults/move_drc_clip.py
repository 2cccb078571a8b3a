import argparse
import os
import shutil

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", required=True, help="folder of a sign-off run with the drc check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clip", type=int, default=0, help="the clip to move")
    parser.add_argument("--onto", type=int, default=1, help="the clip whose window it is moved onto")
    args = parser.parse_args()

    # every file linked, the moved clip written anew
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(os.path.join(args.out, "drc"))
    os.symlink(os.path.abspath(os.path.join(args.draw, "report.json")), os.path.join(args.out, "report.json"))
    for name in os.listdir(os.path.join(args.draw, "drc")):
        if name != f"window{args.clip}.gds":
            os.symlink(os.path.abspath(os.path.join(args.draw, "drc", name)), os.path.join(args.out, "drc", name))

    def via_box(path):
        layout = db.Layout()
        layout.read(path)
        box = db.Box()
        for number in (21, 25, 35):
            index = layout.find_layer(number, 0)
            if index is not None:
                box += layout.top_cell().bbox_per_layer(index)
        return layout, box

    layout, moved = via_box(os.path.join(args.draw, "drc", f"window{args.clip}.gds"))
    _, target = via_box(os.path.join(args.draw, "drc", f"window{args.onto}.gds"))
    shift = db.Trans(target.center().x - moved.center().x, target.center().y - moved.center().y)
    layout.top_cell().transform(shift)
    layout.write(os.path.join(args.out, "drc", f"window{args.clip}.gds"))
    print(f"clip {args.clip} moved by ({shift.disp.x * layout.dbu:.3f}, {shift.disp.y * layout.dbu:.3f}) um onto clip {args.onto}'s window")


if __name__ == "__main__":
    main()
