# corrected_e10 <= corrected_e9 || !level3_corrected, on the derivative partition
# The register's AO21 takes level3_corrected as the AND of its A inputs (net40 and _13352_), so a spare NAND2
# of the same two nets drives both A inputs and the AO21 becomes an OR of the inverted term and corrected_e9.
add level3_not_corrected nand2 _21692_
connect level3_not_corrected A net40
connect level3_not_corrected B _13352_
connect level3_not_corrected Y eco_level3_not_corrected
connect _21692_ A1 eco_level3_not_corrected
connect _21692_ A2 eco_level3_not_corrected
