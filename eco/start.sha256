086d5424d80343ebb9776129274abb8669cc05123511a23dcf9017b46520f3ea  build/flow/final/zabrze_scd.odb
