# laypnr's default extraction rules, for the extractions that its repair and reports make on their own
set_extraction_rules_file $extraction_rules
