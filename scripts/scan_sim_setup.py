#!/usr/bin/env python3
"""Scan shift simulation inputs: chain parameters and cell models."""

import argparse
import glob
import os
import sys

CHAIN_COUNT = 16


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "chain":
                chains[int(words[1])] = (words[2], int(words[3]), int(words[4]))
    return chains


def write_parameters(chains, path):
    missing = [index for index in range(CHAIN_COUNT) if index not in chains]
    if missing:
        sys.exit(f"scan_sim_setup: no chain {missing} in the description")
    lengths = ", ".join(str(chains[index][1]) for index in range(CHAIN_COUNT))
    parities = ", ".join(str(chains[index][2]) for index in range(CHAIN_COUNT))
    trees = ", ".join(f'"{chains[index][0]}"' for index in range(CHAIN_COUNT))
    with open(path, "w") as stream:
        stream.write(f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{lengths}}};\n")
        stream.write(f"localparam bit CHAIN_PARITY [{CHAIN_COUNT}] = '{{{parities}}};\n")
        stream.write(f"localparam string CHAIN_TREE [{CHAIN_COUNT}] = '{{{trees}}};\n")
    print(f"scan_sim_setup: {path}, longest chain {max(chain[1] for chain in chains.values())}")


def write_cells(model_dir, path):
    # The kit models only the RVT cells, so each is copied under the LVT and
    # SLVT names. The UDPs are guarded by ifdef and load once.
    files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    files.append(os.path.join(model_dir, "empty.v"))
    if len(files) < 2:
        sys.exit(f"scan_sim_setup: no cell models in {model_dir}")
    text = "".join(open(name).read() + "\n" for name in files)
    with open(path, "w") as stream:
        for flavor in ("R", "L", "SL"):
            stream.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    print(f"scan_sim_setup: {path}, {len(files)} model files in three flavors")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--parameters", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7", "verilog", "stdcell"))
    args = parser.parse_args()
    write_parameters(read_chains(args.chains), args.parameters)
    write_cells(args.models, args.cells)


if __name__ == "__main__":
    main()
