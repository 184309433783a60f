// Steps that kill mutants
