/^MACRO /,/^END risk_slice$/d
