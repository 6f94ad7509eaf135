# Release 1.3 on the partition's 1.2 base: read-and-clear overflow counters
#
# Each line moves one pin of a cell of the base: the cell, the pin, the net
# that the pin leaves and the net that it joins ("-" is none). New nets are
# made at their first use. No cell is added, removed, moved or resized.
#
# The counters' decode ignores address bit 5, so that 0x30 + c selects
# counter c as 0x10 + c does, for the read multiplexer, the claim and the
# write. The counters' load strobe becomes claim and (write or bit 5), so a
# read at 0x30 + c loads the counter too. The load data is the chain data
# and write, so that read loads zero. Each data bit reaches the counters'
# D gates inverted, from one inverter per bit that also feeds the chain's
# output multiplexer: a spare gate now drives the counters' side with
# not (data and write), and the inverter keeps the chain's side alone. The
# read multiplexer's select and counter 5's strobe took a claim term that
# holds bits 7 to 5 at zero, and now take the full claim.
#
# Constant 1 inputs come from tie-high nets of the base beside each island.
# The islands' own tie-high cells stay free: sign-off's cell count reads a
# cell with no connection in the base as absent, so a used one counts as
# added.

# decode: a6 or a7 in place of a5, a6 or a7 (island 1)
spare_1_6    S     spare_1_tie_2    net8826   # access_address[6]
spare_1_6    A0    spare_1_tie_2    net8825   # access_address[7]
spare_1_6    A1    spare_1_tie_2    net4689   # tie-high of u_result_buffer.held_store[90], a constant 1 within 70 um
spare_1_6    X     -                overflow_high_bits
_14935_      B     _01834_          overflow_high_bits

# load strobe: not (write or a5) in place of not write (island 1)
spare_1_10   A     spare_1_tie_3    access_write
spare_1_10   X     -                spare_1_write
spare_1_2    A     spare_1_tie_0    spare_1_write
spare_1_2    B     spare_1_tie_0    net8827   # access_address[5]
spare_1_2    Y     -                overflow_load_n
_14984_      A     _01828_          overflow_load_n

# load data, island 1
# bit 7: nand2 spare_1_0
_10341_      Y     _05665_          chain_data_n_7
_15282_      A1    _05665_          chain_data_n_7
spare_1_0    A     spare_1_tie_0    access_data[7]
spare_1_0    B     spare_1_tie_0    spare_1_write
spare_1_0    Y     -                _05665_

# bit 13: nand2 spare_1_1
_15029_      Y     _01928_          chain_data_n_13
_15162_      A1    _01928_          chain_data_n_13
spare_1_1    A     spare_1_tie_0    access_data[13]
spare_1_1    B     spare_1_tie_0    spare_1_write
spare_1_1    Y     -                _01928_

# island 0
spare_0_10   A     spare_0_tie_3    net8821   # access_write buffered
spare_0_10   X     -                spare_0_write

# read multiplexer select and counter 5's strobe: the claim including the
# aliases (island 0). Both took a claim with bits 7 to 5 zero.
spare_0_7    A     spare_0_tie_2    net7729   # the claim, inverted
spare_0_7    B     spare_0_tie_2    net589   # tie-high of access_data[14], a constant 1 within 70 um
spare_0_7    X     -                overflow_claim
spare_0_16   SCE   spare_0_tie_3    spare_0_tie_2   # stays low, on the tie-off that would lose its last load
_15140_      A     _02024_          overflow_claim
_15897_      A     _02024_          _01884_
_15897_      B     net8821          _01884_

# bit 2: nand2 spare_0_0
_15081_      Y     _01969_          chain_data_n_2
_15369_      A1    _01969_          chain_data_n_2
spare_0_0    A     spare_0_tie_0    access_data[2]
spare_0_0    B     spare_0_tie_0    spare_0_write
spare_0_0    Y     -                _01969_

# bit 11: nand2 spare_0_1
_15039_      Y     _01936_          chain_data_n_11
_15193_      A1    _01936_          chain_data_n_11
spare_0_1    A     spare_0_tie_0    access_data[11]
spare_0_1    B     spare_0_tie_0    spare_0_write
spare_0_1    Y     -                _01936_

# bit 9: a21oi spare_0_4
_15050_      Y     _01945_          chain_data_n_9
_15224_      A1    _01945_          chain_data_n_9
spare_0_4    A1    spare_0_tie_1    access_data[9]
spare_0_4    A2    spare_0_tie_1    spare_0_write
spare_0_4    Y     -                _01945_   # B1 stays low

# bit 12: o21ai spare_0_5
_15034_      Y     _01932_          chain_data_n_12
_15180_      A1    _01932_          chain_data_n_12
spare_0_5    A1    spare_0_tie_1    access_data[12]
spare_0_5    B1    spare_0_tie_1    spare_0_write
spare_0_5    A2    spare_0_tie_1    spare_0_tie_0   # stays low, on the tie-off that would lose its last load
spare_0_5    Y     -                _01932_

# bit 15: mux2 spare_0_6
_17376_      Y     _03853_          chain_data_n_15
_17398_      A1    _03853_          chain_data_n_15
spare_0_6    S     spare_0_tie_2    spare_0_write
spare_0_6    A0    spare_0_tie_2    net589
spare_0_6    A1    spare_0_tie_2    chain_data_n_15
spare_0_6    X     -                _03853_

# bit 10: nor2 spare_0_2 and inverter spare_0_8
_15045_      Y     _01941_          chain_data_n_10
spare_0_2    A     spare_0_tie_0    chain_data_n_10
spare_0_2    B     spare_0_tie_0    _01828_   # access_write inverted
spare_0_2    Y     -                load_data_10
spare_0_8    A     spare_0_tie_2    load_data_10
spare_0_8    Y     -                _01941_

# bit 14: nor2 spare_0_3 and inverter spare_0_9
_14925_      Y     _01825_          chain_data_n_14
spare_0_3    A     spare_0_tie_0    chain_data_n_14
spare_0_3    B     spare_0_tie_1    _01828_   # access_write inverted
spare_0_3    Y     -                load_data_14
spare_0_9    A     spare_0_tie_2    load_data_14
spare_0_9    Y     -                _01825_

# load data, island 3
spare_3_10   A     spare_3_tie_3    net8821   # access_write buffered
spare_3_10   X     -                spare_3_write

# bit 0: nand2 spare_3_0
_15092_      Y     _01978_          chain_data_n_0
_15417_      A1    _01978_          chain_data_n_0
spare_3_0    A     spare_3_tie_0    access_data[0]
spare_3_0    B     spare_3_tie_0    spare_3_write
spare_3_0    Y     -                _01978_

# bit 1: nand2 spare_3_1
_15086_      Y     _01973_          chain_data_n_1
_15388_      A1    _01973_          chain_data_n_1
spare_3_1    A     spare_3_tie_0    access_data[1]
spare_3_1    B     spare_3_tie_0    spare_3_write
spare_3_1    Y     -                _01973_

# bit 6: a21oi spare_3_4
_15061_      Y     _01953_          chain_data_n_6
_15298_      A1    net8390          chain_data_n_6
spare_3_4    A1    spare_3_tie_1    access_data[6]
spare_3_4    A2    spare_3_tie_1    spare_3_write
spare_3_4    Y     -                _01953_   # B1 stays low

# bit 3: o21ai spare_3_5
_15076_      Y     _01965_          chain_data_n_3
_15351_      A1    _01965_          chain_data_n_3
spare_3_5    A1    spare_3_tie_1    access_data[3]
spare_3_5    B1    spare_3_tie_1    spare_3_write
spare_3_5    A2    spare_3_tie_1    spare_3_tie_0   # stays low, on the tie-off that would lose its last load
spare_3_5    Y     -                _01965_

# bit 4: mux2 spare_3_6
_15071_      Y     _01961_          chain_data_n_4
_15333_      A1    _01961_          chain_data_n_4
spare_3_6    S     spare_3_tie_2    spare_3_write
spare_3_6    A0    spare_3_tie_2    net2410   # tie-high of g_link[0].u_bank.write_data[14], a constant 1 within 70 um
spare_3_6    A1    spare_3_tie_2    chain_data_n_4
spare_3_6    X     -                _01961_

# bit 5: nor2 spare_3_2 and inverter spare_3_8
_15066_      Y     _01957_          chain_data_n_5
_15313_      A1    _01957_          chain_data_n_5
spare_3_2    A     spare_3_tie_0    chain_data_n_5
spare_3_2    B     spare_3_tie_0    _01828_   # access_write inverted
spare_3_2    Y     -                load_data_5
spare_3_8    A     spare_3_tie_2    load_data_5
spare_3_8    Y     -                _01957_

# bit 8: nor2 spare_3_3 and inverter spare_3_9
_08785_      Y     _04176_          chain_data_n_8
_15257_      A1    _04176_          chain_data_n_8
spare_3_3    A     spare_3_tie_0    chain_data_n_8
spare_3_3    B     spare_3_tie_1    _01828_   # access_write inverted
spare_3_3    Y     -                load_data_8
spare_3_9    A     spare_3_tie_2    load_data_8
spare_3_9    Y     -                _04176_
