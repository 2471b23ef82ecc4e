# register arrays as flip-flops
# The front end reads every unpacked array as a memory, and synthesis widened those whose words are all written at
# once and named the flip-flops after the wide word (u_stencil.capture_e[1][5] became capture_e[0][133]). Mapping
# them here keeps one flip-flop per word and bit under the name that the RTL gives it. No array of the design is a
# RAM, because the SRAMs are macros.
yosys proc
memory_collect
memory_map

# The read muxes of a 6-word array have leaves for addresses 6 and 7 with no driver. Every read index is a
# constant, so the leaves are never selected, and we tie them low to keep the undriven-net warnings meaningful.
setundef -undriven -zero w:*rdmux*
