# Global route margin

# Repair after global routing aims at this stage's own setup margin.
set ::env(SETUP_SLACK_MARGIN) $::env(RECIFE_SETUP_MARGIN_GRT)
