#!/usr/bin/env python3
"""Scan-chain case for check_floorplan --chains: a small DEF and its chain files."""

import argparse
import os

# The check traces scan_in[0..16]: chains 0 to 15 on clk_core, 16 on clk_uncore.
CHAINS = 17
CORE_CHAINS = 16

DIE = "( 0 0 ) ( 42160 0 ) ( 42160 12160 ) ( 22160 12160 ) ( 22160 22160 ) ( 0 22160 )"


def chain_members():
    """Chain 0 holds two flops, every other chain one, which keeps the core chains balanced."""
    chains = {0: ["chain00_0", "chain00_1"]}
    for chain in range(1, CHAINS):
        chains[chain] = [f"chain{chain:02d}_0"]
    return chains


def design_text(chains):
    flops = [name for chain in range(CHAINS) for name in chains[chain]]
    lines = [
        "# Written by tests/cases/scan_chains_case.py: 17 chains that trace cleanly from scan_in to scan_out",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN mdp ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA {DIE} ;",
        "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 740 BY 1 STEP 54 0 ;",
        "ROW ROW_1 asap7sc7p5t 1080 11070 FS DO 370 BY 1 STEP 54 0 ;",
        f"COMPONENTS {len(flops)} ;",
    ]
    for index, name in enumerate(flops):
        lines.append(f"    - {name} SDFHx1_ASAP7_75t_L + PLACED ( {2160 * (index + 1)} 1080 ) N ;")
    lines.append("END COMPONENTS")

    pins = ["clk_core", "clk_uncore", "scan_en"]
    pins += [f"scan_in[{chain}]" for chain in range(CHAINS)] + [f"scan_out[{chain}]" for chain in range(CHAINS)]
    lines.append(f"PINS {len(pins)} ;")
    for pin in pins:
        direction = "OUTPUT" if pin.startswith("scan_out") else "INPUT"
        use = "CLOCK" if pin.startswith("clk_") else "SIGNAL"
        lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE {use} ;")
    lines.append("END PINS")

    core = [name for chain in range(CORE_CHAINS) for name in chains[chain]]
    nets = [
        "    - clk_core ( PIN clk_core ) " + " ".join(f"( {name} CLK )" for name in core) + " + USE CLOCK ;",
        "    - clk_uncore ( PIN clk_uncore ) " + " ".join(f"( {name} CLK )" for name in chains[CORE_CHAINS])
        + " + USE CLOCK ;",
        "    - scan_en ( PIN scan_en ) " + " ".join(f"( {name} SE )" for name in flops) + " ;",
    ]
    for chain in range(CHAINS):
        members = chains[chain]
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {members[0]} SI ) ;")
        for first, second in zip(members, members[1:]):
            nets.append(f"    - {first}_qn ( {first} QN ) ( {second} SI ) ;")
        nets.append(f"    - scan_out[{chain}] ( {members[-1]} QN ) ( PIN scan_out[{chain}] ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def write_chains(folder, chains, swapped):
    os.makedirs(folder, exist_ok=True)
    for chain in range(CHAINS):
        members = list(chains[chain])
        clock = "clk_uncore" if chain == CORE_CHAINS else "clk_core"
        head = f"# Written by tests/cases/scan_chains_case.py: chain {chain} on {clock}"
        if chain in swapped:
            members.reverse()
            head += ", its flops listed in the wrong order"
        with open(os.path.join(folder, f"chain_{chain:02d}.txt"), "w") as handle:
            handle.write(head + "\n" + "\n".join(members) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True,
                        help="folder for scan_chains.def, chains/ (as traced) and chains_swapped/ (chain 0 reversed)")
    args = parser.parse_args()

    chains = chain_members()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.def"), "w") as handle:
        handle.write(design_text(chains))
    write_chains(os.path.join(args.out, "chains"), chains, swapped=())
    write_chains(os.path.join(args.out, "chains_swapped"), chains, swapped=(0,))


if __name__ == "__main__":
    main()
